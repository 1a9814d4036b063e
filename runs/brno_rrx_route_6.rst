Chip: global and detailed routing as two stages, router capped at ten passes
============================================================================

The route stage was split in two, each saving its database: ``make chip-groute`` (lane antenna diodes, clock nets without non-default rules, global route with 30 congestion iterations, repair at global route, incremental global route; 6_groute.odb) and ``make chip-route`` (detailed route from the saved guides; 6_route.odb). The detailed router now stops after its pass 10 (``-droute_end_iter 10``) and writes its violation report after every pass, so that the stage ends in a known time and the chip reaches a GDS and a sign-off run with whatever violations are left. Both stages ran through make on the clock-tree database of brno_rrx_route_3 (unchanged digests), global route on 4 threads and the router on 8.

Global route and repair
-----------------------

The same figures as brno_rrx_route_4, since the stage is the same::

   Total          2491089        315665           12.67%             3 /  5 / 34
   STAGE 6_global_route wns -4.732 tns -3690.311 hold -0.736
   STAGE 6_groute wns -1.359 tns -254.691 hold -0.038

These are global-route parasitics with the slow and fast corners loaded in one session. After repair the worst path group is now the asynchronous one (recovery of bank 3's and lane 1's frame unit's registers at their ``RESET_B``, -1.36 ns); in clk_core the worst path is still lane 1's frame unit to ``pol_flip`` (-1.16 ns).

Detailed route
--------------

Violations after each pass, as the router's own reports (``route_drc.rpt-N``) and its last one count them:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - report written
   * - 0
     - 19,773
     - (log)
   * - 1
     - 9,952
     - 19:07
   * - 2
     - 9,787
     - 19:14
   * - 3
     - 3,529
     - 19:29
   * - 4
     - 2,684
     - 19:41
   * - 5
     - 2,307
     - 19:57
   * - 6
     - 1,897
     - 20:10
   * - 7
     - 1,748
     - 20:19
   * - 8
     - 1,505
     - 20:46
   * - 9
     - 1,293
     - 21:19
   * - 10
     - 810
     - 22:06 (database saved)

The router started at 18:52. The first passes ran on all eight threads (pass 0: 46 minutes of CPU in 8 minutes); from pass 8 on, most of each pass's time went into a few workers at the hot spot, about one thread busy.

Where the last 810 are (``python3 scripts/route_drc_map.py build/brno_rrx/reports/route_drc.rpt 100``)::

   810 violations
   by layer: Metal2 456, Metal3 143, Metal4 129, Metal5 81, Via4 1
   by rule: Short 605, Metal Spacing 204, Cut Spacing 1
     1200     .    .    .    .    .    .    .    .    .    9  454   24    .    .
     1100     .    .    .    .    .    .    .    .    .   19  204   87    .    .
      800    12    .    .    .    .    .    .    .    .    .    .    .    .    .
             30   40   50   60   70   80   90  100  110  120  130  140  150  160

797 of the 810 lie in the spine beside bank 1 and the mouth of channel A (x 1,200 to 1,500 um, y 1,100 to 1,300 um), where the banks' requester selects, the mouth buffers and lane 2's east-edge buses meet (brno_rrx_place_10). The other 12 are at lane 2's south-west corner (x 340 to 360 um, y 828 to 835 um), where some of lane 2's context write data and lane 0's sample inputs squeeze between the lane and the core's edge.

``check_antennas`` after routing: 159 nets over the ratio. There is no antenna repair in this stage (brno_rrx_route_4).

What this run decided
---------------------

The chip goes to its finish stage and its sign-off run with these 810 router violations and 159 antenna nets, as a first full pass however dirty. The violations are shorts and spacing on routed nets, so DRC and LVS cannot pass on this database. Clearing them needs the hot spot at channel A's mouth thinned out (see brno_rrx_route_7 for a trial with the mouth buffers inside the channel).
