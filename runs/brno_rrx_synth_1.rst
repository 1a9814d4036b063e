First chip synthesis
====================

``make chip-synth`` on the first ``brno_rrx_core``, with development stand-ins in ``build/brno_rrx_dev`` for the two units not yet written (``rrx_context_store``, holding the four banks and the read pipeline's registers, and ``rrx_swap_sequencer``). The lanes are black boxes from the ports of ``rtl/lane/rrx_lane.v``, and the pads and SRAMs are kit cells.

From ``build/brno_rrx/reports/synth_stat.txt``::

     9587 1.97E+06 cells
        4 3.73E+05   RM_IHPSG13_1P_256x64_c2_bm_bist
        3 2.39E+05   RM_IHPSG13_1P_512x32_c2_bm_bist
        3        -   rrx_lane
     2649  1.3E+05   sg13g2_dfrbpq_1
       33 1.02E+03   sg13g2_slgcp_1
      453 3.29E+03   sg13g2_buf_1
   Chip area for module '\brno_rrx': 1968556.016200

.. list-table:: Cell count for the lane count
   :header-rows: 1

   * - level
     - cells
     - standard-cell area (um2)
   * - chip level (80 pads, 7 SRAMs and 3 lanes taken out)
     - 9,497
     - 204,674
   * - lane, from its own first synthesis (SRAM taken out)
     - 11,912
     - 205,481
   * - chip-wide with three lanes
     - 45,233
     - 821,118

The chip-wide count with three lanes is 45,200 cells against the specification's estimate of 31,000. With two lanes it would be about 32,000, which is nearer, so the specification's rule picks two lanes. The floorplan is drawn for three, as the RTL stands, and the choice is left open in the floorplan note. The stand-ins make the chip-level figure an estimate.

The cells are smaller than the specification assumed (21.6 um2 at the chip level, 17.2 um2 in a lane), so at 52% the core comes to 1,815 um, 5 um more than the specification's 1.81 mm, and the die to 2,516 um. ``CORE_SIDE`` in the floorplan script now defaults to 1,815.
