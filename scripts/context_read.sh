#!/usr/bin/env bash
# Six-edge context read from a lane's request register to the lane's input register, on the chip RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}                  # or changed copies under build/
constraints=${2:-constraints}
out=build/checks/context_read
mkdir -p "$out"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
failed=0

# NO MULTICYCLE EXCEPTION
# Every multicycle path in the constraints fails, because a wildcard or a clock-wide
# exception can reach the read path as well as a named one.
ls "$constraints"/*.sdc > "$out/sdc.txt" 2>/dev/null || { echo "CONTEXT READ FAIL: no SDC under $constraints"; exit 1; }
if grep -n "set_multicycle_path" $(cat "$out/sdc.txt"); then
  echo "multicycle path in the constraints"
  failed=1
else
  echo "no set_multicycle_path in $(wc -l < "$out/sdc.txt") SDC files"
fi

# SIMULATION
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
pads="$kit/sg13g2_io/verilog/sg13g2_io.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $cells $pads $srams tests/context_read_tb.v tests/context_read_monitor.v; do
  [ -f "$file" ] || { echo "CONTEXT READ FAIL: missing $file"; exit 1; }
done
ls "$rtl"/chip/*.v "$rtl"/lane/*.v "$rtl"/lib/*.v > "$out/files.txt" || { echo "CONTEXT READ FAIL: no RTL under $rtl"; exit 1; }

# specify blocks ignored, because Icarus stops on the kit's edge-sensitive paths
if ! iverilog -g2005 -gno-specify -DFUNCTIONAL -o "$out/chip.vvp" -s context_read_tb \
    tests/context_read_tb.v tests/context_read_monitor.v $(cat "$out/files.txt") $cells $pads $srams \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "CONTEXT READ FAIL: compile failed"
  exit 1
fi
timeout 600 vvp -n "$out/chip.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^ERROR|^lane|^FIGURE" "$out/sim.log" | head -40
if [ $status -ne 0 ]; then
  echo "simulation ended with status $status"
  failed=1
elif [ "$(grep -c '^CONTEXT READ PASS$' "$out/sim.log")" -ne 1 ] || grep -q "CONTEXT READ FAIL\|^ERROR" "$out/sim.log"; then
  echo "simulation did not pass"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "CONTEXT READ FAIL"
  exit 1
fi
echo "CONTEXT READ PASS"
