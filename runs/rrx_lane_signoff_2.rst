Lane: sign-off pass
===================

``make signoff-lane`` (``signoff run signoff/rrx_lane.toml --record``) on the routed lane of run rrx_lane_route_3, with the chip testbench of commit df4a311, whose start-up reset was changed for random starts. The lane's RTL, flow and database are those of rrx_lane_signoff_1.

The gate-simulation failure of rrx_lane_signoff_1 had this cause. From a random start a synchronizer's second stage could already be 0 when the bench dropped ``rst_n`` at 0.5 ns, so the chip-level flops behind it saw no reset edge and kept their start values. The output port's boundary registers sit on ``clk_half``, which stops in reset, so ``out_data`` stayed at its start value. A Verilator run of the RTL bench from random starts showed the same errors. The bench now holds ``rst_n`` high until every synchronizer has clocked in a one (150 ns, after the second ``ring_clk`` edge), fails if fewer than two edges of any clock came before, and judges no output before that first fall. The check that the outputs are low 1 ns after ``rst_n`` falls still applies at every fall, the first one included.

The first run of this kind gave 28 passes and one failure, ``record``, because the pending row for the lane's record then covered nothing::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rrx_lane:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared

With the row removed, the second run passed::

   PASS  gatesim      14 of 14 items passed, 1873 s
   PASS  mutants      2 of 2 items passed, 2445 s
   SIGNOFF PASS rrx_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, ``func`` (ns)
     - +0.153
     - +2.166
     - +3.319
   * - hold slack, ``func`` and ``shift`` (ns)
     - +0.195
     - +0.094
     - +0.023
   * - setup slack, ``shift`` (ns)
     - +41.645
     - +43.662
     - +44.809

Other figures of the run: clock skew 0.299 ns and latency 1.578 ns, 68.3% utilization inside the lane, 9.33 mW on the workload at the typical corner, static IR drop 0.081% (0.97 mV) against the lane's 1.5% share, 100% of lines and 97.7% of branches covered, DRC and router violations 0, LVS clean. Mutants: 27 of 30 caught (90%) and 19 of 20 in control logic (95%). The survivors are a constant bit in the Gardner limiter's lower bound, a constant bit in the matched filter's tap select, the context port's ``saving`` select stuck at 0, and ``~draining`` stuck at 1 in the traceback's block start. They are the same four as in rrx_lane_signoff_1 and have no test yet.

Worst paths
-----------

The worst setup and hold path of each mode and corner, as ``python3 scripts/worst_paths.py build/signoff/rrx_lane`` reads them from the run's timing reports::

   mode   corner           check  slack (ns)  startpoint -> endpoint
   func   fast_1p32V_m40C  setup       3.319  ctx_slot[1] -> context_port.decoder_read_data[24]_reg
   func   fast_1p32V_m40C  hold        0.023  viterbi.pass.result_cycle[2]_reg -> viterbi.decisions.macro
   func   slow_1p08V_125C  setup       0.153  scan_en -> viterbi.metrics.words[5].gate.gate
   func   slow_1p08V_125C  hold        0.195  context_port.gardner_kp[0]_reg -> gardner.error[5]_reg
   func   typ_1p20V_25C    setup       2.166  scan_en -> viterbi.metrics.words[5].gate.gate
   func   typ_1p20V_25C    hold        0.094  viterbi.pass.result_cycle[2]_reg -> viterbi.decisions.macro
   shift  fast_1p32V_m40C  setup      44.809  ctx_slot[1] -> context_port.decoder_read_data[24]_reg
   shift  fast_1p32V_m40C  hold        0.023  viterbi.pass.result_cycle[2]_reg -> viterbi.decisions.macro
   shift  slow_1p08V_125C  setup      41.645  ctx_slot[1] -> context_port.decoder_read_data[21]_reg
   shift  slow_1p08V_125C  hold        0.195  context_port.gardner_kp[0]_reg -> gardner.error[5]_reg
   shift  typ_1p20V_25C    setup      43.663  ctx_slot[1] -> context_port.decoder_read_data[24]_reg
   shift  typ_1p20V_25C    hold        0.094  viterbi.pass.result_cycle[2]_reg -> viterbi.decisions.macro
