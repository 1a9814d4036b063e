Chip floorplan
==============

The chip level holds the three hardened lanes, the four context banks and the three frame buffers inside an 80-pad ring. The lanes and banks fill the north and middle rows around a vertical spine that carries every lane's request and read buses, the frame buffers sit in a row above the south pads, and a strip of standard cells along the south edge holds the sample capture, the FIFO, the frame units and the output port at their own pads. The flow scripts in ``flow/brno_rrx`` place every macro by query from these rules, so a change of core size moves the rows without editing positions.

The chip reads the lane's own views once its flow has written them (LEF and a Liberty view for each corner). Until then it reads an abstract of the planned lane (805 x 630 um, pins on Metal2 along the east end of the south edge, TopMetal1 supply straps, and a Liberty view that holds the lane to its port budget of 5.26 ns). The figures below come from the lane's first views, which were made before the lane was signed off, and the wire parasitics are estimated from placement, so every timing figure is an estimate.

Pad ring
--------

The pad table ``pads/brno_rrx_pads.tsv`` is the one source of the ring. ``scripts/gen_pads.tcl`` checks it against the counts of the specification and writes the chip top ``rtl/chip/brno_rrx.v``, the placement ``flow/brno_rrx/pads.tcl`` and the connectivity properties ``tests/formal/pad_connectivity.sv`` with their proof script. ``make chip-pads`` regenerates all four, and ``make pads-proof`` proves, on the chip top with the core reduced to its ports, that every signal port reaches its pad's pad pin, that every pad's core pin reaches the core port of the same name in the right direction, and that the ring holds exactly the pads of the specification.

.. list-table:: Pads per edge
   :header-rows: 1

   * - edge
     - signal pads
     - VDD, VSS
     - IOVDD, IOVSS
   * - south
     - 11 sample inputs, 6 output-port outputs (30 mA)
     - 0, 0
     - 1, 2
   * - west
     - ``core_clk``, ``rst_n``, ``slot_strobe``, ``ring_clk``, ``ring_din``, ``ring_dout`` (16 mA)
     - 4, 4
     - 3, 3
   * - north
     - ``status[4:0]`` (16 mA)
     - 4, 4
     - 4, 3
   * - east
     - ``scan_in[1:0]``, ``scan_mode``, ``scan_en``, ``scan_out[1:0]`` (16 mA)
     - 4, 4
     - 3, 3

Each pad is 80 um wide and 180 um deep, and its 70 um bond pad lies outside it, 140 um in from the die edge together with the seal-ring offset. The corner cells take 180 um at each end of an edge, so the 20 pads of an edge share the die side less 2 x 320 um. At the 2,541 um die that is 1,901 um, a pitch of 95.1 um. Each pad is placed on the 1 um I/O site, with half a gap at both ends of the edge, and I/O fillers close every gap, so no supply pad abuts another pad.

The south edge holds only one IOVDD and two IOVSS pads for eleven inputs and six 30 mA outputs, because its order is inherited. The other 19 I/O supply pads share the same I/O supply ring, so the output pads draw their switching current along it from the west and east edges too. Simultaneous switching of the six outputs into 10 pF is not analysed here.

Die and core
------------

Utilization is the chip-wide figure that the specification defines: every standard cell of both levels (each lane counted) and every SRAM, over the core. The 52% is a starting utilization, so we take the cell areas where both levels enter placement, with their scan flops swapped in at the floorplan. Scan flops are about a fifth of the cells and a third larger than plain ones, so the synthesis areas alone understate the starting figure.

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - area (um2)
   * - chip level, without pads, SRAMs and lanes
     - 9,469
     - 265,193
   * - one lane, without its SRAM
     - 9,005
     - 202,033
   * - three lanes
     - 27,015
     - 606,100
   * - four context banks (784.48 x 118.78 um)
     -
     - 372,722
   * - three traceback SRAMs (in the lanes) and three frame buffers (416.64 x 191.34 um)
     -
     - 518,701
   * - total
     - 36,484
     - 1,762,717

At 52% the core is 1,762,717 / 0.52 = 3.39 mm2, 1,841 um on a side. The middle row must hold a lane, the spine and a bank side by side, 805 + 205 + 784.5 = 1,794.5 um, which fits with 45 um to spare for the spine and the bank column's edge.

The scripts round the core to whole sites (0.48 um) and rows (3.78 um), which gives 1,839.84 x 1,837.08 um. Each side of the die adds 350 um for the 30 um core ring, the 180 um pad and the 140 um bond-pad and seal-ring offset, so the die is 2,541 um square, with the core's lower left corner at (350.40, 351.54) um. Our utilization check reads 52.15% on the floorplan databases (run brno_rrx_core_1).

The first floorplans sized the core at 1,795 um from the synthesis areas without scan (51.3%). With the scan flops in, that core read 54.82%, outside the band of the check, and placement ran at 75% of the standard-cell area left between the macros.

The lane count was chosen at the first synthesis (three lanes, 35,663 logic cells with buffers and ties apart), as the run record of that synthesis gives.

Macro placement
---------------

Positions count from the core's lower left corner of the 1,840 um core. Every macro is snapped to the rows, and the macro placer moves it by up to half a track so that its pins land on the routing grid. The floorplan log lists the same positions (``MACRO`` lines).

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x, y (um)
     - why there
   * - lane 0
     - R0
     - 122.9, 1,175.6
     - north row, port corner (south-east) at the middle of the spine
   * - lane 1
     - MY
     - 932.2, 1,175.6
     - north row, mirrored so that its port corner (south-west) meets lane 0's
   * - lane 2
     - R0
     - 0.0, 483.8
     - middle row west, port corner at the foot of the spine
   * - bank 0
     - R0
     - 1,054.1, 997.9
     - top of the bank column, pins down into channel A
   * - bank 1
     - MX
     - 1,054.1, 725.8
     - pins up into channel A
   * - bank 2
     - R0
     - 1,054.1, 597.2
     - pins down into channel B, 10 um below bank 1
   * - bank 3
     - MX
     - 1,054.1, 328.9
     - pins up into channel B
   * - frame buffers of lanes 0, 1 and 2
     - R0
     - 548.6, 985.4 and 1,421.8, all at y 98.3
     - a row against the east edge, toward the output pads, pins facing the south strip

A strip of 30 um stays free above the north row. The five status pads sit above the north lanes, and the placement script moves each register that drives an output pad to the core edge in front of its pad, so the status registers need that strip. Without it the status paths ran around lane 0 and missed their budget by 0.53 ns. The north row leaves 60 um below it for the escape of the north lanes' pins. Each lane has 182 pins at a 1.44 um pitch, a row of 262 um that is wider than half the spine, so about 110 of each lane's wires run along this channel before they turn into the spine. The channels A and B are 150 um high and hold the bank request stages and the bank read registers. They take the height that the bank column leaves between the north lanes' escape and a 40 um gap above the frame buffers. Rows are cut 10 um beside and 5 um above and below every macro, and three more rows are kept free under every pin edge for the pin escapes.

The bank column is placed against the east edge of the core, level with lane 2, so that the spine between them is the only route from any lane to any bank and no bus crosses a macro. The north lanes reach the spine from above and lane 2 from its foot, so the three lanes' request stages sit at the two ends of the spine, and the bank stages sit in the channels that open onto it. The frame buffers are pushed east because the output pads are at the east end of the south edge, while the sample pads at the west end need only the capture flops and the FIFO.

Spine
-----

Each lane has a 78-bit request bus and a 64-bit read bus, so the spine carries 3 x 142 = 426 wires from top to bottom. Metal2 and Metal4 run vertically at a 0.48 um pitch, 4.2 tracks per um together, and with half of them left for the stages' own wiring and the power grid's vias, 2.1 tracks per um carry the buses. The buses need 426 / 2.1 = 205 um. This is what sets the core's width, and the placed spine between lane 2 and the bank column is 204 um.

Worst context read path
-----------------------

The farthest pair is lane 0 and bank 3. Lane 0's port corner lies at (927.6, 1,175.6) um. Bank 3's address and control pins lie at the middle of its pin edge, at (1,446.3, 447.6) um, 519 um across and 728 um down, 1,247 um in all. Its write and read data pins spread along the whole 784 um edge, and the farthest of them (bit 63 at the east end) is 1,639 um from lane 0's port corner. The floorplan script prints this figure for every run (``WORST CONTEXT READ`` in the floorplan log).

Each long wire has a cycle of its own in the six-cycle read: the lane request stage at the port corner drives the bank request stage beside the bank's pin edge (edge 1 to 2), and the bank read register drives the lane read stage at the port corner after the bank select (edge 4 to 5). On the placement of the 1,795 um core at the slow corner, the slowest path out of bank 3's read registers reaches a lane read stage in 4.12 ns (3.68 ns of slack, through the bank select), and the read stages reach lane 0's ``ctx_rdata`` pins in under 1 ns, with 5.46 ns of slack against the lane's own view. Neither cycle is limited by its wire.

Routability
-----------

The SRAMs block Metal1 to Metal4 and the lanes every signal layer, so the spine is the only vertical path through the middle row, and a net between two channels, or between a channel and the rows above or below the bank column, must run through it. The global router builds each net's tree from the pins' positions and only then routes each branch around the blockages, so a net with pins in channel A and channel B at the same x is joined straight across the banks between them. On the first placements such nets overflowed the bank column and the pad ring beyond it. The placement script therefore keeps each channel's registers in its channel and reaches each channel only from its mouth:

- Each bank pair's named registers and clock gate are fenced into the rows of the channel that the pair faces during global placement. No other cell may enter, so the requester selects, the banks' phase copies and the lanes' bank select stand in the spine.
- The rows east of the spine above the bank column and between the frame buffer row and bank 3 are cut, because every cell there would reach a channel only across a bank.
- Every net with pins both inside a channel (the banks' pin edges included) and outside it is split by a buffer in the spine beside the channel's mouth, once after global placement and once after the electrical repair, so that no tree joins the two channels directly. The buffers are spread over the mouth's height in the order of their pins.
- The scan chains visit the flops by stretches of rows that the macros divide.
- In the route stage the clock nets lose the tree's non-default rules and may use Metal2.

The spine carries about 560 wires between the two mouths (the four banks' 256 read data wires on their way to the lanes' bank select, and the four requesters' request buses), against the 426 that its width was first derived from. Its 249 um give about 520 tracks on each of Metal2 and Metal4, less about 15% under the grid's via stacks, so the chip keeps 85% of Metal2, 80% of Metal3 and 95% of Metal4 and Metal5 for the router.

What set the channels' height was the mouths. With the requester select inside a 100 um channel, all four requesters' buses (296 wires, shared by the pair) and 128 read data wires crossed each mouth, about 420 wires against about 400 horizontal tracks, and thirty congestion iterations ended at 3,301 of overflow. With the select at the mouth and 150 um channels, the placed chip's trial global route ended at 30 to 46 (runs brno_rrx_place_8), and the route stage at 34 after the clock tree (run brno_rrx_route_3 and later). What is left lies at the foot of channel A's mouth and at the east end of channel B, where the bank column stands 1 um from the core's edge, and the detailed router is left to clear it.

Scan chains
-----------

The core joins the lanes' chains in order (lane 0, 1, 2) and ties ``scan_out`` low, so the placement script stitches the chip-level scan flops ahead of lane 0 by location, after global placement. Chain 0 takes the five falling-edge output-port flops (``clk_half``) and the northern ``clk_core`` flops. Chain 1 takes the ten falling-edge Q capture flops, the other ``clk_sample`` flops, the southern ``clk_core`` flops and the ``clk_ring`` flops, in that order. Falling-edge flops lead each chain, so none of them takes a bit in the same test cycle as the rising-edge flop ahead of it, and a chain crosses only between ``clk_core`` and one outside clock at a time, which the constraints already bound. The split between the chains balances their chip-level lengths. Each lane's port budget gives it 5.26 ns of the 8.26 ns cycle at its scan output and at its scan input, so two lanes joined directly would have no budget left for the wire between them. The stitcher therefore takes the chain's ``clk_core`` flop nearest the next lane's ``scan_in`` out of the chain's order and puts it between the two lanes, and the flop nearest the ``scan_out`` pad between lane 2 and the pad, in place of the tie. That last flop is never a synchronizer's first stage.

Power grid
----------

The core grid is a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) straps, 4 um wide at a 60 um pitch for each net, over Metal1 rails, inside a core ring of 10 um on both top layers. The ring is joined to the pad ring's supply pins, so the 12 VDD and 12 VSS pads on the west, north and east edges feed it. Over every SRAM, Metal5 straps 2 um wide and 20 um apart for each net cross the SRAM's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and the TopMetal1 straps of the core grid pick them up. The lanes end their own grid at TopMetal1 straps, and the chip's TopMetal2 straps cross and join them.

TopMetal1 has 0.021 ohm per square and TopMetal2 0.0145, so a 4 um strap every 60 um gives 0.32 and 0.22 ohm per square for each direction of one net. For a core fed on all four sides, the drop at the middle is about 0.074 x I x R. At an assumed 100 mA per rail that is 0.074 x 0.1 x 0.27 = 2 mV, 0.2% of 1.08 V, well inside the chip level's 1.5% share, and the Metal1 rails add tens of microvolts between straps. The signed-off figure comes from the workload's power.

Output port into 10 pF
----------------------

``out_clk``, ``out_valid`` and ``out_data[3:0]`` use the kit's 30 mA output pad. At the slow corner, into 10 pF, it switches in about 4.1 ns (rising) and 3.9 ns (falling), with edges of about 2.5 ns. The 16 mA pad would take 4.3 ns with 3.8 ns edges, which would eat almost half of the 8.51 ns that the half-period launch leaves at the host. Because the clock and the data leave through pads of the same kind into the same load, their pad delays largely cancel at the host, and the port keeps its 3 ns setup and 1.5 ns hold with several nanoseconds to spare, without a multicycle path. On the placed design, with the clocks propagated before the clock tree and one corner per session, the port had 3.33 ns of setup and 6.80 ns of hold slack at the slow corner, and 4.40 and 6.47 ns at the fast corner. The pad's Liberty limits its load to 2.6 pF, below any board load, so the sign-off configuration lists the pads' pad pins as macro pins held to the range of the pad's tables.
