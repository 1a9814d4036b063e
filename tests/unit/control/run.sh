#!/bin/sh
set -e
out=build/control/unit
mkdir -p $out
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The wrappers name their cell instance "cell", a Verilog-2001 keyword, so they are read under 1364-1995 keywords.
cat > $out/lib_keywords.v <<WRAP
\`begin_keywords "1364-1995"
\`include "rtl/lib/rrx_clock_gate.v"
\`include "rtl/lib/rrx_clock_mux.v"
\`end_keywords
WRAP

sources="tests/unit/control/control_tb.v
  rtl/chip/rrx_ring_node.v rtl/chip/rrx_ring_bridge.v rtl/chip/rrx_registers.v
  rtl/chip/rrx_event_counter.v rtl/chip/rrx_clocks_resets.v
  $out/lib_keywords.v rtl/lib/rrx_sync.v rtl/lib/rrx_reset_sync.v
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

if [ "$1" = chip ]; then
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  iverilog -g2005 -gno-specify -DFUNCTIONAL -I. -o $out/chip_ring_tb.vvp -s chip_ring_tb \
    tests/unit/control/chip_ring_tb.v rtl/chip/*.v rtl/lane/*.v \
    $out/lib_keywords.v rtl/lib/rrx_sync.v rtl/lib/rrx_reset_sync.v rtl/lib/rrx_sram_256x64.v rtl/lib/rrx_sram_512x32.v \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2>&1 | grep -v "sorry: ifnone" || true
  vvp -n $out/chip_ring_tb.vvp | tee $out/chip_ring_tb.log
  grep -q "^CHIP RING BENCH PASS" $out/chip_ring_tb.log
  exit
fi

if [ "$1" = verilator ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I. \
    --top-module control_tb -Mdir $out/verilator $sources > $out/verilator_build.log 2>&1
  $out/verilator/Vcontrol_tb | tee $out/control_tb.log
else
  iverilog -g2012 -gno-specify -I. -o $out/control_tb.vvp -s control_tb $sources 2>&1 | grep -v "sorry: ifnone" || true
  vvp -n $out/control_tb.vvp | tee $out/control_tb.log
fi
grep -q "^CONTROL BENCH PASS" $out/control_tb.log
