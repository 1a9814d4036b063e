#!/usr/bin/env bash
# Four-state reset simulation of brno_rrx and of rrx_lane alone in Icarus Verilog.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}  # or a changed copy of the RTL tree under build/
out=${2:-build/checks/reset_xcheck}  # own folder for a copy
mkdir -p "$out"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
pads="$kit/sg13g2_io/verilog/sg13g2_io.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $cells $pads $srams tests/reset_xcheck_tb.v tests/reset_xcheck_lane_tb.v; do
  [ -f "$file" ] || { echo "RESET XCHECK FAIL: missing $file"; exit 1; }
done
ls "$rtl"/chip/*.v "$rtl"/lane/*.v "$rtl"/lib/*.v > "$out/files.txt" || { echo "RESET XCHECK FAIL: no RTL under $rtl"; exit 1; }

failed=0

# run LEVEL TOP BENCH: compile and simulate one bench, which must end with XCHECK PASS
run() {
  local level=$1 top=$2 bench=$3
  # The kit's edge-sensitive specify paths stop Icarus, so specify blocks are ignored (cells have no delay).
  if ! iverilog -g2005 -gno-specify -DFUNCTIONAL -o "$out/$level.vvp" -s "$top" \
      "$bench" $(cat "$out/files.txt") $cells $pads $srams > "$out/$level.compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/$level.compile.log" | head -20
    echo "$level: compile failed"
    failed=1
    return
  fi
  timeout 600 vvp -n "$out/$level.vvp" > "$out/$level.log" 2>&1
  local status=$?
  grep -E "UNKNOWN|samples|LANE RESET|assertions" "$out/$level.log"
  if [ $status -ne 0 ]; then
    echo "$level: simulation ended with status $status"
    failed=1
  elif [ "$(grep -c '^XCHECK PASS$' "$out/$level.log")" -ne 1 ] || grep -q "XCHECK FAIL" "$out/$level.log"; then
    echo "$level: no XCHECK PASS"
    failed=1
  fi
}

run chip reset_xcheck_tb tests/reset_xcheck_tb.v
run lane reset_xcheck_lane_tb tests/reset_xcheck_lane_tb.v

if [ $failed -ne 0 ]; then
  echo "RESET XCHECK FAIL"
  exit 1
fi
echo "RESET XCHECK PASS"
