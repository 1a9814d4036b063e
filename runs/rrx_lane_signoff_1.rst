Lane: first whole sign-off run
==============================

``signoff run signoff/rrx_lane.toml`` ran every check on the routed lane of run rrx_lane_route_3 (built from the lane RTL of commit 9088c63), with the chip bench testing the three lane instances where they stand. It ended with 27 checks passed and two failed.

::

   SIGNOFF FAIL rrx_lane (not signed off): 27 passed; failed: gatesim, record
   FAIL  gatesim      0 of 14 items passed, 1248 s
           fail synth/test=workload: fails from seed1, seed3: BENCH FAIL (2 errors), after:
           BENCH ERROR 1500: out_clk 0, out_valid 0, out_data 5 after rst_n fell

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func``
     - +0.153 ns
   * - hold slack, fast corner
     - +0.023 ns
   * - clock skew, latency
     - 0.299 ns, 1.578 ns (slow)
   * - logic cells, registers
     - 8,732, 1,938
   * - utilization inside the lane
     - 68.3%
   * - power on the workload, typical corner
     - 9.33 mW
   * - static IR drop
     - 0.081% (0.97 mV), against the lane's 1.5% share
   * - coverage
     - 100% of lines, 97.7% of branches
   * - mutants caught
     - 90% of all, 95% in control logic
   * - DRC, LVS, router violations
     - 0, clean, 0

The gate simulation failed from two of the three random starts, on the check that the output port is low 1 ns after ``rst_n`` falls, and on the check of ``out_data`` between bursts that follows from it. The failing output registers are on the chip level, which the lane's gate simulation keeps as RTL. The bench drops ``rst_n`` 0.5 ns after time zero. Our reading, not yet confirmed by a trace, is that a register behind a reset synchronizer whose stages start at 0 sees no falling reset edge, so it keeps its random start until its own clock runs, and ``clk_half`` does not run in reset. The all-ones start and the third seed passed. If that holds, the bench's first reset needs a short time with ``rst_n`` high and the outputs unjudged ahead of it. That is open, as is ``record``, because runs/signoff.csv has no row yet.
