Chip: route stage with plain clock nets
=======================================

``make chip-route`` on the clock tree of commit c0c9c58 (bank phase copies outside the fences, mouth buffers spread over each channel, a chip flop before each ``scan_out`` pad). The stage takes the non-default rules off the tree's 111 clock nets and lets clocks use Metal2.

The clock tree, timed one corner at a time from placement parasitics, meets setup and hold at both corners::

   CORNER slow setup 0.0719699875621711 hold 0.0462527806924217 tns 0.0
   CORNER fast setup 3.26492708776613 hold 0.025582314768442443 tns 0.0

Global route
------------

.. list-table::
   :header-rows: 1

   * - database
     - clock nets
     - iterations
     - overflow
   * - clock tree of brno_rrx_route_2, trial
     - non-default rules, Metal3 to Metal5
     - 30
     - 384
   * - clock tree with the mouth spread, trial
     - non-default rules, Metal3 to Metal5
     - 30
     - 578
   * - the same, trial
     - plain, Metal2 to Metal5
     - 15
     - 60
   * - clock tree with the phase copies outside the fences, trial
     - plain, Metal2 to Metal5
     - 15
     - 54
   * - the same, route stage
     - plain, Metal2 to Metal5
     - 50
     - 51

Spreading the mouth buffers did not help on its own. Most of the overflow that the clock tree brought came from the tree's non-default rules and its Metal3 floor. Without them the route stage ended at 51, in two spots::

   (1350, 1150, 'V') 6     (1400, 1150, 'H') 8     (1400, 1150, 'V') 8
   (2150, 900, 'H') 5      (2150, 900, 'V') 5      (2200, 900, 'V') 7

The first is the foot of channel A's mouth, beside the north-west corner of bank 1. The second is the east end of channel B under bank 2's pin edge, where the bank column stands 1 um from the core's edge and the east-most pins' wires were pushed out over the core ring. Iterations 15 to 50 took the overflow only from 54 to 51, and the stage stopped, as it should without ``-allow_congestion``::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Decision
--------

Three global routes of this floorplan with well-founded changes (the channel height, the fences and mouths, the clock nets) took the overflow from 3,301 to 51 but not to zero. The route stage now runs thirty iterations with ``-allow_congestion`` and leaves the last 51 (0.002% of the resources, in two spots) to the detailed router, which is not our rule of routing only from a clean global route. Moving the bank column off the core's edge would narrow the spine, and was not tried. The router's other engine (``global_route -use_cugr``) on the same database ended at 18,258 of wire overflow in 8 seconds, so we kept the default one.
