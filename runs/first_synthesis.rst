First synthesis and the lane count
==================================

The plan sets ``LANES`` to the count whose chip-wide cell total is nearest 31,000, counted at the first synthesis with buffers and ties apart. We synthesized the chip level with ``LANES`` at 2, 3 and 4 (``flow/brno_rrx/1_synth.tcl`` with the ``LANES`` environment variable, which only this study sets) and took the lane from its own synthesis (``flow/rrx_lane/1_synth.tcl``). Both read the RTL of commit 9088c63. The chip level's figures leave out the pads, SRAMs and lane instances, and the lane's leave out its SRAM.

::

   rrx_lane:             9398 cells   392 sg13g2_buf_1   130 sg13g2_tiehi   143 sg13g2_tielo   1 SRAM
   brno_rrx, LANES = 2:  8313 cells   405 sg13g2_buf_1     1 sg13g2_tiehi     1 sg13g2_tielo   6 SRAM, 2 lanes, 80 pads
   brno_rrx, LANES = 3: 10050 cells   491 sg13g2_buf_1     1 sg13g2_tiehi     1 sg13g2_tielo   7 SRAM, 3 lanes, 80 pads
   brno_rrx, LANES = 4: 13100 cells   650 sg13g2_buf_1     1 sg13g2_tiehi     1 sg13g2_tielo   8 SRAM, 4 lanes, 80 pads

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - lane logic cells
     - chip-level logic cells
     - chip-wide logic cells
     - distance from 31,000
     - with buffers and ties
   * - 2
     - 2 x 8,732
     - 7,818
     - 25,282
     - 5,718
     - 27,019
   * - 3
     - 3 x 8,732
     - 9,467
     - 35,663
     - 4,663
     - 38,151
   * - 4
     - 4 x 8,732
     - 12,356
     - 47,284
     - 16,284
     - 50,596

With buffers and ties apart, as the plan counts, three lanes are nearest 31,000, so ``LANES`` stays at 3 and the floorplan, spine and die of the plan stand. We note that the choice is close. Counted with buffers and ties, two lanes would be nearer (3,981 against 7,151). Each level came out above the plan's estimate: the lane at 8,732 logic cells against about 8,500, and the chip level at 9,467 against about 5,000, mostly in the frame units (about 1,200 cells each), the register file (about 1,500) and the context store (about 2,800 with its SRAM read registers).

The chip-wide cell area (logic, buffers and ties of both levels, and the ten SRAMs) sets the core in the chip floorplan section. A four-lane chip could not hold its lanes in the plan's rows and its register map has fields for three lanes only, so it was counted here and not taken further.
