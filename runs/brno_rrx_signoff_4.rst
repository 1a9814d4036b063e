Chip: sign-off of the routed spine trial (no ECO)
=================================================

The routed database of brno_rrx_route_10 (the placement trial of brno_rrx_place_12, router without a cap, 0 violations) went to sign-off. The ECO stage of commit 03b9905 stopped twice in its func session on ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'out_valid_core$_DFF_NN0_/Q' and net 'out_valid_core'`` (once with the pad nets held by set_dont_touch), so the routed database was copied to 6_eco and the finish stage and ``signoff run signoff/brno_rrx.toml --record -j 14`` ran on it, with the lane of rrx_lane_signoff_3. Sign-off took from 11:29 to 14:14, most of it in DRC (3,737 s) while other runs shared the machine.

The verdict::

   SIGNOFF FAIL brno_rrx (not signed off): 23 passed; failed: routing, antenna, drc, lvs, levels; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - brno_rrx_signoff_3
     - this run
   * - routing
     - 3,188 markers, 1,343 shorts
     - no marker and no short; fails only on its stale pending rows and the ``tool:`` row top_layer
   * - drc
     - 7 spacing rules
     - clean; fails only on its stale pending row
   * - lvs
     - 75 shorts
     - clean; fails only on its stale pending row
   * - antenna
     - pass
     - 47 nets over the ratio (no ECO diodes)
   * - slack, func, slow
     - setup -0.411, recovery -0.252, status -0.495 ns
     - setup -1.702 ns (lane 0's reset release to its rst_n, 12 endpoints), recovery -0.205 ns, status[3] -0.476 ns, hold -0.009 ns at typical
   * - electrical
     - 94 slew, 42 capacitance
     - 145 slew, 25 capacitance (the register file's readback registers now drive long wires)
   * - levels
     - pass
     - fails: the lane's sign-off predates the pad table change in rtl/chip/brno_rrx.v
   * - ir, power, mutants, coverage, equiv, rtl, gatesim, clocks, sdc, crossings
     - pass
     - pass (mutant survivors as before: 9, 22, 98)

What this run decided: the third structural attempt at the spine closes routing, DRC and LVS. What is left is the ECO stage's RSZ-0074 stop and the timing and electrical repair that it carried. The database is a trial (16 mA status pads, no status clock lead, sg13g2_buf_1 allowed), not the output of the committed scripts, and no own check was run on it.
