Chip placement with the mouths split again after repair
=======================================================

The placement of ``brno_rrx_place_6`` with two changes: the chip's layer adjustments are now 0.15, 0.2, 0.05 and 0.05 on Metal2 to Metal5, and the channel mouths are split a second time after the electrical repair, because the resizer drops its fanout buffers by the centroid of their loads, some in a channel with loads outside it. The second pass skips the mouth buffers' own channel nets.

Two first attempts of the second pass went wrong and were rerun. Placed after timing repair, it put unrepaired buffers on ``scan_en`` (``u_core.lanes[1].lane/scan_en`` -1.67 ns). Skipping every net that touched a mouth buffer also skipped the spine side of the nets already split for channel A, so channel B lost 328 of its mouths. The kept version::

   MOUTH 1009 nets split at the channel mouths
   MOUTH 4 nets split at the channel mouths
   STAGE 4_place wns 0.027 tns 0.000 hold -0.698

Trial global route
------------------

::

   Metal2          479125         96862           20.22%             2 /  3 / 887
   Metal3          570532        163494           28.66%             3 /  2 / 3776
   Total          2299330        413375           17.98%            10 / 10 / 5603

.. list-table:: Trial global route
   :header-rows: 1

   * - figure
     - ``brno_rrx_place_3``
     - ``brno_rrx_place_6``, 10 iterations
     - this run, 30 iterations
   * - overflow
     - 8,959 (30 iterations)
     - 3,095
     - 5,603
   * - spine, vertical
     - 1
     - 172
     - 38
   * - channels and the banks' Metal5, horizontal
     - 1,319
     - 1,158
     - 607
   * - bank column, vertical
     - 4,484
     - 1,171
     - 1,328
   * - pad ring, horizontal
     - 2,347
     - 304
     - 3,246

More iterations did not converge: the router emptied the spine and the channels by sending north-south nets around the core through the pad ring on both sides (2,253 congested tiles on the east side from the south corner up to bank 1, 993 on the west). The largest groups there are the lanes' request and read buses, the scan chain between the lanes (``u_core.lane_scan_out``) and the mouth buffers' nets. The lanes block every layer and the SRAMs Metal1 to Metal4, so the spine is the only vertical path through the middle row, and it is full. This placement is not routable with the 204 um spine. The floorplan note proposes the wider spine that follows, which changes the die size but not the macro arrangement. The trial took 26 minutes (``Global routing runtime = 00:26:44``), and no detailed route was run.

The clock nets are still unbuffered in this trial, so ``core_clk_core`` with 1,378 pins adds to the crossings. A ten-iteration trial on the database after the clock tree is given in the record of the routing stage.
