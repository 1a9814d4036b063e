#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
mkdir -p build/viterbi
python3 tests/unit/viterbi/make_vectors.py --out build/viterbi "$@"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# The clock gate wrapper names its instance "cell", a Verilog-2001 configuration keyword.
iverilog -g2001-noconfig -DFUNCTIONAL -o build/viterbi/tb.vvp -s rrx_viterbi_tb \
  tests/unit/viterbi/rrx_viterbi_tb.v \
  rtl/lane/rrx_viterbi.v rtl/lane/rrx_acs_pass.v rtl/lane/rrx_acs_metrics.v rtl/lane/rrx_acs_unit.v \
  rtl/lane/rrx_acs_rotate.v rtl/lane/rrx_acs_minimum.v rtl/lane/rrx_node_sync.v rtl/lane/rrx_traceback.v \
  rtl/lib/rrx_sram_256x64.v rtl/lib/rrx_clock_gate.v \
  $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v 2>&1 | grep -v "ifnone" || true
vvp -n build/viterbi/tb.vvp | tee build/viterbi/tb.log
grep -q "^BENCH PASS" build/viterbi/tb.log && ! grep -q "BENCH FAIL" build/viterbi/tb.log
