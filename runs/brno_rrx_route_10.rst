Chip: detailed route without a cap on the placement of brno_rrx_place_12
=======================================================================

The global-route database of the trial in brno_rrx_place_12 (register file and ring fenced beside the ring pads, the spine strip in front of the bank column held to 40% at placement) was routed in detail by the route stage of commit e422af6 with the router's cap taken away (``detailed_route`` ends at its own limit of 64 passes), on 8 threads, in a build folder of its own. The stage took 117 minutes, 116.5 of them in the router (5 h 54 min of CPU).

.. list-table:: Violations after each pass
   :header-rows: 1

   * - pass
     - brno_rrx_route_8 and 9 (before)
     - this run
   * - 0
     - 21,239
     - 16,810
   * - 1
     - 10,966
     - 6,961
   * - 2
     - 10,598
     - 6,684
   * - 3
     - 4,209
     - 1,366
   * - 4
     - 2,808
     - 856
   * - 5
     - 2,203 (stopped by the cap)
     - 424
   * - 6 to 10
     -
     - 401, 393, 235, 216, 94
   * - 11 to 15
     -
     - 52, 52, 26, 26, 26
   * - 16 to 20
     -
     - 23, 23, 23, 14, 14
   * - 21, 22
     -
     - 2, 0

The router's own line at the end::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:54:08, elapsed time = 01:56:30, memory = 1979.91 (MB), peak = 2715.50 (MB)

After pass 0 the violations were spread as before (6,720 shorts and 2,484 spacing markers on Metal2), but from pass 3 on they fell by a third to a half in most passes, where the router of brno_rrx_route_9 had stalled in the spine strip. The stage's report reads setup +0.580 ns and hold -0.483 ns with both corners loaded on placement-style parasitics (the hold figure is the clk_half artifact of a session with both corners). ``check_antennas`` finds 47 nets over the ratio after the router, which the ECO stage now repairs within its own router passes.

What this run decided
---------------------

The route stage runs the router without a cap (commit after e422af6). This is the third structural attempt at the spine and the first whose router ends on its own with no violation. The route stage's time, 117 minutes on 8 threads here, is the longest stage of the chip; the committed make rule runs it on 12 threads.

Not checked in this run: the database has the status pads and clock tree of the trial (16 mA pads, status registers on the tree builder's leaves) and still allows sg13g2_buf_1 in repair, so it is not what the committed scripts build. Its ECO, finish and sign-off are in brno_rrx_signoff_4.
