Lane floorplan
==============

The lane is hardened once and placed three times by the chip. It is as wide as its traceback SRAM, the SRAM lies along its north edge with its pin edge facing the logic, and every signal port lies on Metal2 along the east end of the south edge, the port corner that the chip turns towards the spine. The scripts in ``flow/rrx_lane`` find the SRAM, the ports and the scan flops by query from the netlist, so the sizes below follow the macro and the port list without edited positions. ``scripts/check_floorplan.tcl`` holds the placed lane to these rules in CI.

Die and core
------------

The SRAM (RM_IHPSG13_1P_256x64_c2_bm_bist) is 784.48 x 118.78 um. We add 10.24 um at each end, so the die is 804.96 um wide, exactly 1,677 Metal2 tracks of 0.48 um. The height stays at the planned 630 um (1,500 Metal1 tracks of 0.42 um), so that the chip's rows keep their sizes.

The core keeps 21 sites (10.08 um) from each end and three rows (11.34 um) from the south and north edges. It is 784.80 x 604.80 um with 160 rows of 1,635 sites, 474,647 um2 in all.

Utilization is the area of every standard cell and the SRAM over the core, as in the plan. The plan's 62% assumed about 221,000 um2 of cells. The syntheses of the lane RTL so far gave 176,000 to 205,000 um2 of cells before scan, and scan flops, port buffers and repair add about 20%, so the placed lane read 64.7 to 68%. We keep the planned die, because the 125 rows of logic (370,800 um2) are then only 58 to 62% full. The check holds utilization between 55 and 70%. A lane that grows past 70% needs a taller die, which changes the chip's north and middle rows.

SRAM and keep-out
-----------------

The SRAM is placed in R0, which puts its 346 signal pins (Metal2, along its south edge) towards the logic. It is centred, with its lower left corner at (10.24, 495.18) um, so that its bottom edge sits on a row boundary 128 rows above the core's south edge. Its top is 2.18 um below the core's top edge.

- Rows are cut under the SRAM and for three rows (11.34 um) below it, and a placement blockage covers the same area, so no cell sits there.
- The 346 pins lie 2.27 um apart on average. The 11.34 um channel gives them 27 Metal3 tracks to fan out before the first row of cells.
- No keep-out is needed at the SRAM's ends, because the SRAM spans the core's whole width.

The logic takes the 125 rows below the keep-out, 784.80 x 472.50 um.

Pins
----

All 182 signal ports lie on Metal2 at the die's south edge, three tracks (1.44 um) apart, from x = 784.80 um westwards to x = 524.16 um. The east end stays 20.16 um from the die corner. Each pin is 0.2 x 0.8 um. The groups are placed from east to west as below, so that the chip's lane request and read stages at the port corner meet their buses side by side.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - count
     - x (um)
   * - test and reset
     - ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 7
     - 784.80 to 776.16
   * - context control
     - ``ctx_slot[1:0]``, ``ctx_save``, ``ctx_restore``, ``ctx_new``, ``ctx_req``, ``ctx_we``, ``ctx_word[4:0]``, ``ctx_done``
     - 13
     - 774.72 to 757.44
   * - context write data
     - ``ctx_wdata[63:0]``
     - 64
     - 756.00 to 665.28
   * - clock
     - ``clk``
     - 1
     - 663.84
   * - context read control
     - ``ctx_rvalid``, ``ctx_rword[4:0]``
     - 6
     - 662.40 to 655.20
   * - context read data
     - ``ctx_rdata[63:0]``
     - 64
     - 653.76 to 563.04
   * - swap
     - ``freeze_req``, ``frozen``
     - 2
     - 561.60 to 560.16
   * - samples
     - ``smp_valid``, ``smp_i[9:0]``, ``smp_q[9:0]``
     - 21
     - 558.72 to 530.16
   * - decoded bits
     - ``bit_valid``, ``bit_data``, ``bit_end``, ``pol_flip``
     - 4
     - 528.72 to 524.16

Port budgets
------------

Every port of the lane meets a chip register at the port corner (the lane request and read stages of the context read, the sample broadcast, the sequencer's swap registers and the frame unit). The chip side of such a path is a clock-to-output or a setup time, less than 100 um of wire and the skew between the chip's register and the lane's mean register arrival. Of the 8.26 ns left after setup uncertainty we give the chip 3.0 ns, and the lane keeps 5.26 ns to spread an input across its 785 um width or to bring an output from its register to the pin. Minimum delays are 0.15 ns on inputs (the fast corner's clock-to-output of the chip's register) and 0 on outputs. Both count from the lane's mean register arrival. The chip's sign-off configuration of the lane must carry the same figures as its port entry (``input_ns = [0.15, 3.0]``, ``output_ns = [0.0, 3.0]``, driver ``sg13g2_buf_4``, 20 fF load).

Power grid
----------

The lane's grid ends at TopMetal1, whose straps are the lane's supply pins, and the chip crosses them with its TopMetal2 straps.

- Metal1 rails, 0.44 um wide, follow the rows.
- TopMetal1 straps, 2.2 um wide, run the whole core height, VDD and VSS alternating every 50 um, so each net has a strap every 100 um (eight per net). Each crossing with a rail carries a via stack from Metal1 to TopMetal1.
- Over the SRAM, Metal5 straps 2.0 um wide cross its upright Metal4 supply pins, one per net every 20 um. The VDD straps are centred 10, 30, 50, 70, 90 and 110 um above the SRAM's bottom edge, so every VDD! pin (the lower 38.8 um) and every VDDARRAY! pin (the upper 73.3 um) is crossed at least twice. The TopMetal1 straps above pick up each Metal5 strap.

We derived the pitch from the drop budget of 1.5% (18 mV) inside the lane, using a pessimistic 45 mW. That is OpenROAD's vectorless estimate at the typical corner with 10% input activity and every register clocked each cycle (43 mW), and it includes the SRAM's datasheet figure of 72.6 uW/MHz at one access each cycle (8.5 mW). That gives 37.5 mA, or 0.76 uA per um of VDD rail over 49,400 um of rail.

.. list-table::
   :header-rows: 1

   * - part
     - figure
     - drop
   * - Metal1 rail between straps 100 um apart (0.31 ohm/um)
     - j R P^2 / 8
     - 0.3 mV
   * - via stack at a crossing, 76 uA through about 18 ohm (5 cuts on Via1 to Via4, 2 on TopVia1)
     - I R
     - 1.4 mV
   * - TopMetal1 strap, 4.7 mA along 605 um, with the chip's straps 75 um apart
     - i R s^2 / 8
     - 0.05 mV
   * - SRAM Metal5 straps and their TopVia1 crossings (7.1 mA)
     - 
     - 0.4 mV

The sum, about 2 mV (0.2%), is far inside the budget, so the drop does not set the pitch. The routing does: each strap's via stacks block about 2.2 um of Metal2 and Metal4 at every row, so 16 straps cost 4.5% of the vertical tracks. Straps every 50 um per net would double that for no need. Current density is not binding either (Via1 cuts carry 15 uA against 0.4 mA, a strap 4.7 mA against 33 mA). These are estimates. Sign-off has not judged the drop yet, because the lane has no bench run that gives it activity.

Scan
----

Synthesis maps every register to a plain flop. The floorplan stage swaps each for its scan twin (``scan_replace``) before the grid exists, and the placement stage stitches two chains by location after global placement. The flops are split into two equal halves by height, chain 0 in the south and chain 1 in the north. Each chain runs west through the lower half of its band in 20 um column strips, alternating up and down, and back east through the upper half, so it starts and ends near the scan ports at the port corner. ``scan_out`` is tied low in the RTL, and the stitcher moves the port onto the chain's last flop. No chain ends on a synchronizer's first stage.

Placed figures
--------------

The figures below are those of run ``rrx_lane_place_4`` (a frozen copy of the lane RTL with the rewritten front end), repeated as the placement stage of ``rrx_lane_route_2``, at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and 250 ps of setup uncertainty. Parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 9,398 (1,938 flops, 71 clock gates)
   * - placed standard cells
     - 10,510 (1,507 buffers)
   * - cell area
     - 214,547 um2
   * - utilization (cells and SRAM over the core)
     - 64.8%
   * - worst setup slack
     - -0.004 ns
   * - total negative slack
     - -0.032 ns
   * - worst hold slack before the tree
     - -0.652 ns (traceback SRAM inputs)
   * - scan chains
     - 969 and 969 flops

The same netlist, routed and extracted in run ``rrx_lane_route_3``, had no global-route overflow (Metal2 60.5% and Metal3 55.2% of their adjusted capacity), no router markers or antenna violations, 601,619 um of signal wire and 324,114 um2 of cells and SRAM (68%) after the tree, hold and antenna repair. Sign-off read 0.153 ns of setup and 0.023 ns of hold slack over both modes and corners. The lane's views for the chip are ``build/rrx_lane/rrx_lane.lef`` and ``rrx_lane_slow.lib``, ``rrx_lane_typical.lib`` and ``rrx_lane_fast.lib`` beside it, each Liberty file written in a session of its own corner.
