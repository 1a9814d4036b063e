Chip: core grown to the starting utilization
============================================

The first chip floorplans sized the core at 1,795 um from the synthesis areas, without scan flops, which gave 51.3% chip-wide. Our utilization check, read where both levels enter placement with their scan flops swapped in, gave a different figure on that core.

::

   chip database build/brno_rrx/2_floorplan.odb, lane database build/rrx_lane/2_floorplan.odb
   FIGURE chip_utilization_pct 54.82
   CHIP UTILIZATION FAIL: 54.82% is outside 50% to 54%

Scan flops are about a fifth of the cells and a third larger than plain ones, so the synthesis areas understate the starting figure. The chip level came to 265,193 um2 and each lane to 202,033 um2 at the floorplan, against 227,156 and 176,728 um2 at synthesis. At 52% these need a core of 1,841 um. We ran the floorplan and placement again with ``CORE_SIDE=1840``, on the lane's own views, with the placement scripts of the channel-fence runs (brno_rrx_place_6), in a build folder of its own.

::

   DIE 2541 um, core 1839.84 x 1837.08 um at 350.40 351.54
   WORST CONTEXT READ 1548 um from u_core.lanes\[2\].lane to u_core.context_store.bank\[0\].bank.sram.macro
   FIGURE chip_utilization_pct 52.15
   CHIP UTILIZATION PASS
   STAGE 4_place wns 0.025 tns 0.000 hold -0.696

.. list-table::
   :header-rows: 1

   * - figure
     - core 1,795 um
     - core 1,840 um
   * - die
     - 2,496 um
     - 2,541 um
   * - starting utilization, chip-wide
     - 54.82%
     - 52.15%
   * - placed WNS, slow corner
     - +0.027 ns (brno_rrx_place_6)
     - +0.025 ns
   * - hold before the clock tree
     - -0.698 ns
     - -0.696 ns
   * - worst context read wire
     - 1,514 um (lane 0 to bank 3)
     - 1,548 um (lane 2 to bank 0)

The larger core is now the default of the floorplan script. The 45 um it adds to each side went to the spine and the rows around the macros, and the farthest context read moved to lane 2 and bank 0, whose cycles still have a register at each end. The chip's clock tree and routing runs so far were made on the 1,795 um core and are repeated on this one. A global route of the new placement was not run in this record.
