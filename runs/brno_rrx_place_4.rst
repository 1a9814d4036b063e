Chip placement with channel fences
==================================

``make chip-place`` on the lane views of the last complete lane run, copied to ``build/brno_rrx_route/lane_views`` and named by ``LANE_VIEW``. The lane is not signed off and the parasitics are estimated, so the timing figures are estimates.

Cause
-----

The trial global route of the previous placement overflowed by 7,073 after ten congestion iterations and by 8,959 after thirty, so more iterations made it worse. We listed every net whose pins all lie east of the spine and on both sides of a bank. There were 478 such nets with 889 bank crossings, and the router has no legal path for them but a detour through the spine or the pad ring:

- The placer had put the lanes' bank select (the 4:1 read muxes) and the banks' requester select in the channels, so one mux joined bank 0 and bank 2 read registers at the same x.
- Bank 0's read registers stood in the rows above bank 0, by the north lanes' port corners, while their SRAM pins face channel A.
- The scan chains ran in 20 um column strips over the whole core height, so each strip east of the spine linked flops across every bank (74 crossings from scan links alone).

Fixes
-----

- Channel fences. Each bank pair's named registers and clock gate, with every gate whose loads all lie among them or on the bank's SRAM, form an exclusive region over the rows of the channel that the pair faces (577 cells in channel A, 626 in B, about 54% of the rows). No other cell may enter, so the lanes' bank select goes to the spine.
- Keep-outs. The rows east of the spine above the bank column, past the north lanes' pins, and between the frame buffer row and bank 3 are cut.
- Scan order. Chains now visit the flops by stretches of rows that the macros divide (flops with the same macros below them), so a chain crosses a macro once between stretches.

The global placer counts every placement blockage of the core into the fixed area of each region, which made the regions' utilization negative and stopped the placer::

   [INFO GPL-0019] Utilization:                   -25.732 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The keep-outs and the floorplan's escape rows are therefore made by cutting rows. Two more tool faults forced changes. The resizer inside the timing-driven placer stopped on a fenced register (``RSZ-2008 ... wire step options empty``), and the routability-driven placer, whose estimate counts a third of all tiles as overflowed because they lie over macros and pads, inflated the cells by 59%. The placer now runs with neither option. The detailed placer crashed in its padding check on grouped cells (signal 11 in ``PlacementDRC::checkPadding``), so the regions are removed once global placement has put the cells in them.

Result
------

::

   FENCE channel_A 577 cells, 26516 um2 in 785.3 x 67.8 um
   FENCE channel_B 626 cells, 25608 um2 in 785.3 x 67.8 um
   STAGE 4_place wns -0.049 tns -0.049 hold -0.690
   Total          1973185        320145           16.22%             9 /  8 / 7176

.. list-table:: Trial global route, thirty congestion iterations
   :header-rows: 1

   * - figure
     - previous placement
     - fences
   * - nets forced across a bank
     - 478
     - 168
   * - overflow
     - 8,959
     - 7,176
   * - overflow over the bank column (vertical)
     - 4,484
     - 2,852
   * - overflow in the east pad ring (horizontal)
     - 2,060
     - 3,131
   * - WNS after placement (ns)
     - -0.044
     - -0.049

The overflow over the banks fell, but the east pad ring took more, and the lanes' request buses were the largest group (3,627 congested tiles), with some routed around the whole core through the west pads. The request flops stand in the spine, and each bit reaches muxes in both channels at the same x, so the router's tree joins the two channels straight across the banks between them and then repairs that segment around the column. Placement alone cannot cure this. The record of the next run gives the fix. The trial route took 25 minutes, and the detailed router was not run.
