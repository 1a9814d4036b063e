Chip: first route stage on the 150 um channels
==============================================

``make chip-cts chip-route`` on the placement of commit df4a311 (brno_rrx_place_8, last row), lane views of the routed lane.

Clock tree
----------

With one corner loaded per session, the tree gave these slacks from placement parasitics::

   CORNER slow setup -0.10199841260307449 hold 0.059779738407023095 tns -0.10199841260307449
   CORNER fast setup 3.3239070214835933 hold 0.027041036841752915 tns 0.0
   scan_out[1] (output)                   10.31   10.41   -0.10 (VIOLATED)

The lanes' ``rst_n`` misses of brno_rrx_cts_1 are gone with the reset synchronizer at each port corner. The one miss left is ``scan_out[1]``, driven straight by lane 2's scan output into the pad and its 10 pF. The timing sessions take the lane's views from ``LANE_VIEW`` and read the abstract's Liberty view without it, which asks for every lane input 5.26 ns ahead of the clock (the lane's budget). Timed that way, this database reads -2.50 ns on lane 0's ``rst_n``, while the lane's own view asks for 1.51 ns and the path passes. The one-corner figures of brno_rrx_cts_1 (-3.35 ns on ``rst_n``, -2.61 ns on ``scan_in``) look like such readings, so we do not use them further.

Global route
------------

The route stage adds 569 antenna diodes at the lanes' pins and the gates that the lanes drive, and routes with 50 congestion iterations. It did not converge::

   Total          2491089        317963           12.76%             4 /  4 / 73
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The router ran 100 iterations (it disabled the non-default rule of one clock net after the first 50) in about 55 minutes, and stopped the stage as it should. A trial global route of the same clock-tree database without the diodes ended at 384 after 30 iterations. Its overflow lay in a band across the whole spine at y 1,150 to 1,200 um, just below the mouth of channel A, where every net between the north and the south of the core passes beside bank 1::

        1140  1160  1180  1200  1220  1240  1260  1280  1300  1320  1340  1360  1380  1400
   1175    8    10    13     9    12     9    10    12     8    15    11    20    16    34

The mouth buffers stood at the mean height of their channel-side pins, clamped to the channel. Every net to bank 1's pin edge therefore had its buffer at the bottom of channel A's mouth, and the legalizer spread that pile across the spine at exactly this height.

Fixes
-----

- The mouth buffers are spread evenly over the fenced rows of their channel, in the order of their pins' height.
- A chip flop beside each ``scan_out`` pad ends each chain after the last lane, as the flops between lanes already do.
