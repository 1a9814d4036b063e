#!/usr/bin/env bash
# Flat setup and hold of the chip with its lanes as netlists, for every mode and corner, in OpenSTA.
set -uo pipefail
cd "$(dirname "$0")/.."

# each level's sign-off out folder, with layout/final.v and parasitics/CORNER.spef
lane_out=${LANE_OUT:-build/signoff/rrx_lane}
chip_out=${CHIP_OUT:-build/signoff/brno_rrx}
out=build/checks/flat_timing
mkdir -p "$out"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
modes="func shift"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

# corner_libs CORNER: the cell, pad and SRAM libraries of one corner
corner_libs() {
  case $1 in
    slow_1p08V_125C) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" ;;
    typ_1p20V_25C) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib" ;;
    # the kit characterises its SRAMs at -55 C for the fast corner
    fast_1p32V_m40C) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" ;;
  esac
}

# INPUTS
missing=()
for file in scripts/flat_timing.tcl "$lane_out/layout/final.v" "$chip_out/layout/final.v" \
    constraints/brno_rrx_func.sdc constraints/brno_rrx_shift.sdc; do
  [ -f "$file" ] || missing+=("$file")
done
for corner in $corners; do
  for file in "$lane_out/parasitics/$corner.spef" "$chip_out/parasitics/$corner.spef" $(corner_libs "$corner"); do
    [ -f "$file" ] || missing+=("$file")
  done
done
command -v sta > /dev/null || missing+=("the sta program")
if [ ${#missing[@]} -gt 0 ]; then
  printf 'missing: %s\n' "${missing[@]}"
  echo "FLAT TIMING FAIL: ${#missing[@]} inputs missing"
  exit 1
fi

# ONE SESSION FOR EACH MODE AND CORNER
failed=0
printf '%-6s %-16s %10s %10s %12s %6s\n' mode corner "setup (ns)" "hold (ns)" "unannotated" "board"
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    # SIGNOFF_MODE gives the mode's constraints as sign-off reads them (in func, scan_en and
    # scan_in held low), so that the flat figures compare with sign-off's
    SIGNOFF_MODE=$mode MODE=$mode CORNER=$corner LIBS="$(corner_libs "$corner")" SDC=constraints/brno_rrx_$mode.sdc \
      CHIP_NETLIST=$chip_out/layout/final.v CHIP_SPEF=$chip_out/parasitics/$corner.spef \
      LANE_NETLIST=$lane_out/layout/final.v LANE_SPEF=$lane_out/parasitics/$corner.spef \
      timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    result=$(grep "^FLAT $mode $corner " "$log")
    if [ $status -ne 0 ] || [ -z "$result" ] || grep -q "^Error\|FLAT ERROR" "$log"; then
      grep -m5 "^Error\|FLAT ERROR" "$log"
      echo "$mode $corner: no result (status $status, see $log)"
      failed=1
      continue
    fi
    read -r _ _ _ _ lanes _ setup _ hold <<< "$result"
    # Drivers without parasitics, whole or partial, leave the slack unjudged. The chip's ports
    # and its pad cells' bond pad pins (pad_SIDE_NN_PORT/pad) drive the board's side of the pads,
    # which no extraction holds and whose drive and load the SDC gives, so they are counted
    # apart; any other driver without parasitics fails the check. Every name listed under the
    # report's counts is read, and a list that does not add up to them fails too.
    found=$(sed -n 's/^Found \([0-9]*\) \(partially \)\{0,1\}unannotated drivers\./\1/p' "$log" | awk '{ sum += $1 } END { print sum + 0 }')
    names=$(awk '/^Found [0-9]+ (partially )?unannotated drivers\./ { listing = 1; next } listing && /^ / { print $1; next } { listing = 0 }' "$log")
    listed=$(printf '%s\n' "$names" | grep -c .)
    board=$(printf '%s\n' "$names" | grep -c -E '^[^/]+$|^pad_[a-z]+_[0-9]+_[A-Za-z0-9_]+/pad$')
    unannotated=$((listed - board))
    printf '%-6s %-16s %10s %10s %12s %6s\n' "$mode" "$corner" "$setup" "$hold" "$unannotated" "$board"
    if [ "$listed" -ne "$found" ]; then
      echo "$mode $corner: $found unannotated drivers reported and $listed names read (see $log)"
      failed=1
    fi
    # a slack beyond 1e9 ns means that no path was timed
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0 || s > 1e9 || h > 1e9) }' || [ "$unannotated" -ne 0 ]; then
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
