Chip synthesis on the complete chip RTL
=======================================

``make chip-synth`` once every chip-level unit had landed, so no stand-in remained. The units changed between runs, and this record gives the last one, whose netlist the placement record uses. The lanes are black boxes from the ports of ``rtl/lane/rrx_lane.v``.

From ``build/brno_rrx/reports/synth_stat.txt``::

    10050 1.99E+06 cells
        4 3.73E+05   RM_IHPSG13_1P_256x64_c2_bm_bist
        3 2.39E+05   RM_IHPSG13_1P_512x32_c2_bm_bist
        3        -   rrx_lane
      491 3.56E+03   sg13g2_buf_1
     2865  1.4E+05   sg13g2_dfrbpq_1
       44 1.36E+03   sg13g2_slgcp_1
   Chip area for module '\brno_rrx': 1991037.717400

Yosys also warned ``Drivers conflicting with a constant 1'0 driver`` on the loop variable ``i`` of ``rrx_swap_sequencer``, which two processes assign. It drives no logic.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first synthesis (stand-ins)
     - this run
   * - chip-level cells
     - 9,497
     - 9,960
   * - chip-level cell area (um2)
     - 204,674
     - 227,156
   * - lane cells, from the lane's latest synthesis
     - 11,912
     - 9,397
   * - lane cell area (um2)
     - 205,481
     - 176,728
   * - chip-wide cells, three lanes
     - 45,233
     - 38,151
   * - core side at 52% (um)
     - 1,815
     - 1,781

At 52% the core would now be 1,781 um wide, but the middle row needs a lane, the 205 um spine and a bank side by side, 805 + 205 + 784.5 = 1,794.5 um. ``CORE_SIDE`` defaults to 1,795 um, which gives a chip-wide utilization of 51.3%, just under the specification's 52%.

The chip-wide count of 38,200 is still further from 31,000 than a two-lane chip (about 28,000), so the specification's rule still picks two lanes. Both levels' counts have moved by 10 to 20% between runs, so the choice waits for frozen RTL and is left open in the floorplan note.
