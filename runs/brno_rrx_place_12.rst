Chip: control logic out of the spine, judged at global route
=============================================================

brno_rrx_route_9 left every router violation in the strip of the spine in front of the bank column (x 1,300 to 1,400 um), where the rows were 50 to 110% full. This trial asks what stood there and moves what need not. It ran from the grid database of brno_rrx_signoff_3 (commit 5585131) in a build folder of its own, on 4 threads, through placement, clock tree and the committed global-route stage.

What stood in the spine
-----------------------

The registers in the spine (x 1,150 to 1,410 um, y 840 to 1,470 um) on the global-route database of brno_rrx_signoff_3, by module, and the unnamed gates by the registers that they feed:

- the lanes' context ports at their port corners, the banks' requester selects and phase copies, the sequencer, the host port and the chip's lane control registers, as the plan has them;
- the register file (97 registers and 17 in its swap counter) and the ring node (66), which reach the banks only through the host port, with about 600 gates and fanout buffers that feed them, 344 of them in the strip in front of the bank column (the readback data registers take the banks' read data).

The area below lane 2 and west of the frame buffers, beside the ring pads, held almost no cells (0 to 6% in 50 um tiles).

Change
------

- The register file, the ring node and the ring bridge are fenced into that area (896 cells, 32,231 um2 in 344 x 235 um) during global placement, together with the gates that lie wholly between them.
- A partial placement blockage holds the placer to 40% over the 60 um strip in front of the bank column during global placement.

Results
-------

Cell area in 50 um tiles after placement, as a percentage, in the column of tiles right in front of the bank column (x 1,350 to 1,400 um), before and after:

.. list-table::
   :header-rows: 1

   * - y (um)
     - brno_rrx_signoff_3
     - trial
   * - 1,400 to 1,450
     - 70
     - 24
   * - 1,250 to 1,350 (channel 0's mouth)
     - 84, 85
     - 62, 66
   * - 1,150 to 1,250
     - 46, 73
     - 18, 35
   * - 1,050 to 1,150 (channel 1's mouth)
     - 78, 90
     - 48, 62
   * - 950 to 1,050
     - 55, 65
     - 24, 26
   * - 850 to 950 (channel 2's mouth)
     - 78, 81
     - 66, 60

West of that column, in the spine from y 1,150 to 1,400 um, the tiles fell from 21 to 60% to 0 to 14%.

.. list-table::
   :header-rows: 1

   * - figure
     - brno_rrx_signoff_3 (route_8 stage)
     - trial
   * - wires across the mouths of channels 0 to 3
     - 238, 189, 288, 174
     - 202, 174, 245, 173
   * - global route demand
     - 292,122
     - 268,101
   * - overflow (30 iterations, no -allow_congestion)
     - 0
     - 0
   * - route guide area in the strip x 1,340 to 1,405 um (M2, M3, M4, M5, in 1,000 um2)
     - 1,010, 837, 661, 374
     - 775, 572, 521, 189
   * - route guide area in the spine x 1,155 to 1,340 um (same)
     - 2,564, 2,009, 1,428, 689
     - 1,951, 1,353, 1,241, 358
   * - WNS at placement, before and after repair (ns)
     - -0.159 after repair
     - -0.473 after repair
   * - WNS at global route before and after repair, both corners (ns)
     - -2.924, -0.885
     - -2.265, -1.031 (``status[4]``)

The placement's slack fell by 0.31 ns because the register file's paths to the host port are longer. After repair at global route the worst path is the status output, which the trial's database still drives through a 16 mA pad.

Status registers
----------------

On the same placement the clock tree stage was run three times with the status registers moved onto buffers of their own beside them, each fed from a tree point chosen to put the register ahead of the mean by a lead. Every figure below was read at the end of the stage, timed alone at the slow corner with the placement's parasitics, against the mean of 2,943 clk_core registers (2.86 to 2.89 ns). In brno_rrx_signoff_3, ``status[4]``'s register was at 2.76 ns.

.. list-table::
   :header-rows: 1

   * - how the tree point was chosen
     - status registers ahead of the mean (ns)
   * - tree point by arrival and distance, 0.35 ns ahead of the ungated registers' mean, feed moved again up to five times
     - oscillated between rounds; 0.19 to 0.32 at the end
   * - measured at the eight nearest points, 0.35 ns ahead of the ungated registers' mean, early in the stage
     - 0.19 to 0.55
   * - measured at the eight nearest points, 0.35 ns ahead of every clk_core register's mean, after every other move of the tree
     - 0.22 to 0.43

The mean that the stage's own estimate uses counts only the ungated registers and lay 0.6 to 0.8 ns before the mean over every register at the end of the stage. Taken over every register after the other moves of the tree, the mean still rose by 0.3 ns to the end of the stage, and the registers with it, so only the last choice keeps to the port skew limit of 0.5 ns. The committed stage uses it with a lead of 0.4 ns, and at most 0.05 ns more.

Not checked here: detailed routing of this trial (see brno_rrx_route_10), and sign-off timing.
