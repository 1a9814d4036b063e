Lane routing with supply joins and antenna repair
=================================================

This run repeated ``rrx_lane_route_2`` (the same frozen RTL, placement and clock tree came out identical) with the two fixes that its sign-off run asked for: ``global_connect`` before every checkpoint, and antenna repair after the detailed route with the fill taken out for the diodes.

::

   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   STAGE 6_route wns -0.039 tns -0.100 hold 0.014
   STAGE 7_finish wns 0.280 tns 0.000 hold 0.010

``signoff run --only timing,layout``, with the same configuration in ``build`` as before, then passed 13 checks, grid and antenna among them::

   PASS  grid         7 of 7 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 29 s
   PASS  slack        42 of 42 items passed, 49 s
   figures: ... cell_area_um2=2.3093e+05 wire_length_um=6.0162e+05 period_ns=8.51 setup_slack_ns=0.15295 hold_slack_ns=0.02328

.. list-table::
   :header-rows: 1

   * - figure
     - route_2
     - route_3
   * - supply pins on no net (sign-off ``grid``)
     - 31,954
     - 0
   * - antenna nets (sign-off)
     - 1
     - 0
   * - router markers
     - 0
     - 0
   * - setup slack, sign-off (ns)
     - 0.153
     - 0.153
   * - hold slack, sign-off (ns)
     - 0.023
     - 0.023
   * - signal wire (um)
     - 601,604
     - 601,619

``power`` and ``ir`` still end in ``error run: the design's bench needs "top" and "files"``, because the lane's design file in ``build`` has no bench, so the drop inside the lane is not measured. The ``decks`` group (DRC, LVS) and the function and logic groups were not run. ``make lane-check`` re-synthesized the RTL as it stands now, got the same netlist and passed on this run's placement.
