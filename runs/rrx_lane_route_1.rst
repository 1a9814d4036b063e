Lane routing and views
======================

The placed and clock-tree databases of ``rrx_lane_place_3`` and ``rrx_lane_cts_1`` (the frozen RTL of the ABC record) went on through ``make lane-route``, ``lane-finish`` and ``lane-views``. Routing ran on Metal2 to Metal5 with Metal1 for pin access, with fill cells (no decap) placed before the detailed route.

Global and detailed route
-------------------------

The global route had no overflow with the layer adjustments of ``flow/common/settings.tcl``::

   Metal2           36468         22060           60.49%             0 /  0 /  0
   Metal3           63243         35029           55.39%             0 /  0 /  0
   Metal4           89986         15654           17.40%             0 /  0 /  0
   Metal5          107512         12243           11.39%             0 /  0 /  0
   STAGE 6_global_route wns -1.011 tns -74.234 hold 0.043

Repair at the global route brought setup to -0.565 ns by the router's estimate, and ``repair_antennas`` cleared the 4 antenna violations that it found. The detailed router converged in five passes (3,797, 656, 468, 21 and 0 violations) in 22 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 611353 um.
   Total number of vias = 91651.
   [INFO ANT-0002] Found 1 net violations.
   STAGE 6_route wns -0.672 tns -30.959 hold 0.041

One net (``net2949``, into ``fanout3509/A``) still breaks an antenna rule after the detailed route.

Extraction
----------

The first finishing run printed ``STAGE 7_finish wns 0.804 tns 0.000 hold -0.098``. These figures were wrong: ``extract_parasitics`` writes the parasitics but does not annotate the timer, so the report had no wire parasitics at all. It also wrote the database after the extraction, which drops the router's patches. ``7_finish.tcl`` now writes the database and DEF first, and reads the SPEF back before it reports. With the SPEF read, the routed lane gave ``setup -0.075 ns, hold +0.017 ns`` over the slow and fast corners.

A hold repair on the extracted database with a margin of 0.05 ns found 18 endpoints (all at the traceback SRAM's inputs) and inserted 15 buffers, but the incremental route then stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(721.44, 0.42) end=(721.92, 0.84), layer Metal2 on net ctx_wdata[24]``, at a port pin. That repair is not part of the flow.

Clock fanout
------------

The finishing report listed one clock buffer over the kit's fanout limit::

   clkbuf_0_context.wdata_clock/X            8     16     -8 (VIOLATED)

The tree builder limits its leaves to 8 sinks but not the buffers above them. ``split_clock_fanout`` (in ``flow/common/openroad.tcl``) now gives such a buffer copies beside it, each driving a share of the loads, right after the tree is built. On this RTL's placed database the clock tree stage then printed ``CLOCK clkbuf_0_context.wdata_clock split into 2 buffers for 16 loads`` and ``STAGE 5_cts wns -0.035 tns -0.103 hold 0.031``, with no fanout violation left. This run was not routed again, because the flow went on with the newer RTL (``rrx_lane_route_2``).


Views
-----

``views.tcl`` runs once per corner in its own session and writes ``rrx_lane_slow.lib``, ``rrx_lane_typical.lib`` and ``rrx_lane_fast.lib`` from the routed database and its SPEF, with no driver on the clock port, and the abstract ``rrx_lane.lef`` in the slow session. The clock-to-output of ``ctx_wdata[0]`` at the smallest load is 1.98 ns in the slow view and 0.87 ns in the fast view, so each view keeps its own corner. The LEF is 804.96 x 630 um with 182 signal pins on Metal2, eight TopMetal1 pins for each of VDD and VSS, and obstructions on Metal1 to TopMetal1.

Not checked
-----------

DRC and LVS on the GDS, the shift mode after routing, IR drop and clock-pin slew. The GDS of this run was streamed from a database written after extraction, so it may lack the router's patches, and it was replaced by that of ``rrx_lane_route_2``.
