Trial placement with a 260 um spine
===================================

A scratch run of the floorplan, grid and placement scripts as they stand, with the core side set to 1,850 um (``CORE_SIDE=1850``, ``BUILD_DIR=build/brno_rrx_route/wide``), to test the wider spine that the floorplan note proposes. The script placed every macro by its rules, so the arrangement, orientations and pin sides are those of the plan, and only the spine (260 um) and the band above the frame buffer row grow.

::

   DIE 2551 um, core 1849.92 x 1848.42 um at 350.40 351.54
   pads: pitch 95.55 um
   WORST CONTEXT READ 1558 um from u_core.lanes\[2\].lane to u_core.context_store.bank\[0\].bank.sram.macro
   MOUTH 998 nets split at the channel mouths
   STAGE 4_place wns 0.016 tns 0.000 hold -0.700

.. list-table:: Trial global route, ten congestion iterations, same scripts and layer adjustments
   :header-rows: 1

   * - figure
     - 204 um spine (``brno_rrx_place_6``)
     - 260 um spine
   * - overflow
     - 3,095
     - 1,440
   * - global routing runtime (GRT-0303)
     - 2 min 56 s
     - 2 min 36 s

The overflow halved but did not vanish::

   Total          2541373        366914           14.44%            11 /  7 / 2548

Thirty iterations did not converge either and ended higher, at 2,548 after 19 minutes, against 5,603 for the 204 um spine, so the wider spine is needed but is not enough alone. What else takes the north-south traffic off the spine (the lane scan chain and the sample broadcast, which the congestion reports list among the nets through the pad ring) is the next thing to look at. The pad table, the pad proof and the floorplan note were not changed for this size, and the chip-wide utilization at this core is about 48%.
