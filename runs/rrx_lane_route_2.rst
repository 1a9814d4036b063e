Lane from synthesis to views
============================

``make lane-views LANE_RTL_DIR=...`` ran the whole lane flow on the frozen copy of ``rrx_lane_place_4`` (the rewritten front end, 9,398 cells at synthesis), with the fixes of the earlier records: repair chains removed, resizing after legalization, delay cells free for hold repair, the clock fanout split after the tree, and the SPEF read back before the final report. Placement repeated ``rrx_lane_place_4`` exactly.

::

   STAGE 4_place wns -0.004 tns -0.032 hold -0.652
   CLOCK clkbuf_0_context_port.wdata_clock split into 2 buffers for 16 loads
   [INFO RSZ-0032] Inserted 148 hold buffers.
   STAGE 5_cts wns 0.032 tns 0.000 hold 0.031
   STAGE 6_global_route wns -0.853 tns -44.590 hold 0.046
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 601604 um.
   [INFO ANT-0002] Found 1 net violations.
   STAGE 6_route wns -0.079 tns -0.856 hold 0.046
   STAGE 7_finish wns 0.279 tns 0.000 hold 0.010

The global route had no overflow (Metal2 60.5%, Metal3 55.2%, Metal4 17.0% and Metal5 10.9% of their adjusted capacity), and the detailed router converged in five passes (3,567, 565, 452, 5 and 0 violations) in 19 minutes on 4 threads. The figures of ``6_route`` rest on the global router's estimate. ``7_finish`` extracts with the platform's rules and reads the SPEF back, and its figures are the worst over the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - parasitics
   * - placement
     - -0.004
     - -0.032
     - -0.652
     - placement estimate, ideal clocks
   * - clock tree
     - 0.032
     - 0.000
     - 0.031
     - placement estimate
   * - global route, after repair
     - -0.079
     - -0.856
     - 0.046
     - global route estimate
   * - routed and extracted
     - 0.279
     - 0.000
     - 0.010
     - extracted

The worst setup path after extraction runs from port ``ctx_slot[1]`` to ``context_port.decoder_read_data[24]_reg``, 0.28 ns inside its budget. The worst hold is 0.010 ns at the fast corner. The final report lists no slew, capacitance or fanout violation. The views (``rrx_lane_slow.lib``, ``rrx_lane_typical.lib``, ``rrx_lane_fast.lib``, ``rrx_lane.lef``) and ``rrx_lane.gds`` were written from this run too.

Still open
----------

- One antenna violation (net ``_03270_``) remains after the detailed route.
- The hold slack of 0.010 ns at the fast corner leaves nothing for the sign-off extraction to differ by.
- Not checked: DRC and LVS on the GDS (the ``decks`` group was not run), power and IR drop.

Sign-off
--------

``signoff run --only timing,layout`` on this database, with a configuration in ``build`` that names the two SDCs, the SRAM, the lane's port entry and this run's files, passed placement, macros, parasitics, corners, slack (``setup_slack_ns=0.15296 hold_slack_ns=0.02328``), electrical, clocks, exceptions, constrained, sdc and routing (0 markers, no opens or shorts). It failed four checks:

- ``grid``: ``31954 supply pins are on no net of their kind (global_connect ties cells that were added late): hold3710/VDD, ...``. The repair, tree and fill cells were never joined to VDD and VSS in the database. ``save_stage`` now runs ``global_connect`` before every checkpoint.
- ``antenna``: ``_03270_ on Metal4 at place2390/A (ratio 236.43, at most 200.00)``, the net that the flow's own check had found. ``6_route.tcl`` now repairs what the router leaves, with the fill taken out for the diodes, and routes again, at most twice.
- ``power`` and ``ir``: ``the design's bench needs "top" and "files"``. The lane has no bench of its own in the design file yet, so power and drop were not judged.

The fixes were run in ``rrx_lane_route_3``, whose views and GDS replaced these.
