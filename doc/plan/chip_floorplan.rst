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

Each pad is 80 um wide and 180 um deep, and its 70 um bond pad lies outside it, 140 um in from the die edge together with the seal-ring offset. The corner cells take 180 um at each end of an edge, so the 20 pads of an edge share the die side less 2 x 320 um. At the 2,496 um die that is 1,856 um, a pitch of 92.8 um. Each pad is placed on the 1 um I/O site, with half a gap at both ends of the edge, and I/O fillers close every gap, so no supply pad abuts another pad.

The south edge holds only one IOVDD and two IOVSS pads for eleven inputs and six 30 mA outputs, because its order is inherited. The other 19 I/O supply pads share the same I/O supply ring, so the output pads draw their switching current along it from the west and east edges too. Simultaneous switching of the six outputs into 10 pF is not analysed here.

Die and core
------------

Utilization is the chip-wide figure that the specification defines: every standard cell of both levels (each lane counted) and every SRAM, over the core. We take the cell areas from the latest synthesis of each level, with buffers and tie cells counted.

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - area (um2)
   * - chip level, without pads, SRAMs and lanes
     - 9,960
     - 227,156
   * - one lane, without its SRAM
     - 9,397
     - 176,728
   * - three lanes
     - 28,191
     - 530,183
   * - four context banks (784.48 x 118.78 um)
     - 
     - 372,722
   * - three traceback SRAMs (in the lanes) and three frame buffers (416.64 x 191.34 um)
     - 
     - 518,701
   * - total
     - 38,151
     - 1,648,762

At 52% the core would be 1,648,762 / 0.52 = 3.17 mm2, 1,781 um on a side. The middle row, however, must hold a lane, the spine and a bank side by side, 805 + 205 + 784.5 = 1,794.5 um, so the middle row sets the core at 1,795 um and the chip-wide utilization at 51.3%. The cells came out smaller than planned (23 um2 at the chip level and 19 um2 in a lane, against 26), which is why the specification's 52% now leaves a core narrower than the middle row.

The scripts round the core to whole sites (0.48 um) and rows (3.78 um), which gives 1,794.72 x 1,791.72 um. Each side of the die adds 350 um for the 30 um core ring, the 180 um pad and the 140 um bond-pad and seal-ring offset, so the die is 2,496 um square, with the core's lower left corner at (350.40, 351.54) um.

Note that 38,200 cells is further from the 31,000 that the lane count is chosen by than a two-lane chip would be (about 28,000). Both levels' counts moved by 10 to 20% while their RTL was being completed, so we keep the three lanes of the RTL as it stands and leave the choice to the frozen RTL. Two lanes would need a new floorplan, spine and die, reviewed again, before the flow goes past placement.

Macro placement
---------------

Positions count from the core's lower left corner. Every macro is snapped to the rows, and the macro placer moves it by up to half a track so that its pins land on the routing grid.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x, y (um)
     - why there
   * - lane 0
     - R0
     - 100.3, 1,130.2
     - north row, port corner (south-east) at the middle of the spine
   * - lane 1
     - MY
     - 909.6, 1,130.2
     - north row, mirrored so that its port corner (south-west) meets lane 0's
   * - lane 2
     - R0
     - 0.0, 438.5
     - middle row west, port corner at the foot of the spine
   * - bank 0
     - R0
     - 1,009.0, 952.6
     - top of the bank column, pins down into channel A
   * - bank 1
     - MX
     - 1,009.0, 733.3
     - pins up into channel A
   * - bank 2
     - R0
     - 1,009.0, 604.8
     - pins down into channel B, 10 um below bank 1
   * - bank 3
     - MX
     - 1,009.0, 385.6
     - pins up into channel B
   * - frame buffers of lanes 0, 1 and 2
     - R0
     - 503.5, 940.3 and 1,376.6, all at y 98.3
     - a row against the east edge, toward the output pads, pins facing the south strip

A strip of 30 um stays free above the north row. The five status pads sit above the north lanes, and the placement script moves each register that drives an output pad to the core edge in front of its pad, so the status registers need that strip. Without it the status paths ran around lane 0 and missed their budget by 0.53 ns. The north row leaves 60 um below it for the escape of the north lanes' pins. Each lane has 182 pins at a 1.44 um pitch, a row of 262 um that is wider than half the spine, so about 110 of each lane's wires run along this channel before they turn into the spine. The channels A and B are 100 um high and hold the bank request stages, the bank read registers and the crossbar. Rows are cut 10 um beside and 5 um above and below every macro, and three more rows are kept free under every pin edge for the pin escapes.

The bank column is placed against the east edge of the core, level with lane 2, so that the spine between them is the only route from any lane to any bank and no bus crosses a macro. The north lanes reach the spine from above and lane 2 from its foot, so the three lanes' request stages sit at the two ends of the spine, and the bank stages sit in the channels that open onto it. The frame buffers are pushed east because the output pads are at the east end of the south edge, while the sample pads at the west end need only the capture flops and the FIFO.

Spine
-----

Each lane has a 78-bit request bus and a 64-bit read bus, so the spine carries 3 x 142 = 426 wires from top to bottom. Metal2 and Metal4 run vertically at a 0.48 um pitch, 4.2 tracks per um together, and with half of them left for the stages' own wiring and the power grid's vias, 2.1 tracks per um carry the buses. The buses need 426 / 2.1 = 205 um. This is what sets the core's width, and the placed spine between lane 2 and the bank column is 204 um.

Worst context read path
-----------------------

The farthest pair is lane 0 and bank 3. Lane 0's port corner lies at (905, 1,130) um. Bank 3's address and control pins lie at the middle of its pin edge, at (1,398, 504) um, 492 um across and 626 um down, 1,118 um in all. Its write and read data pins spread along the whole 784 um edge, and the farthest of them (bit 63 at the east end) is 1,514 um from lane 0's port corner. The floorplan script prints this figure for every run (``WORST CONTEXT READ`` in the floorplan log).

Each long wire has a cycle of its own in the six-cycle read: the lane request stage at the port corner drives the bank request stage beside the bank's pin edge (edge 1 to 2), and the bank read register drives the lane read stage at the port corner after the bank select (edge 4 to 5). On the placed design at the slow corner, the slowest path out of bank 3's read registers reaches a lane read stage in 4.12 ns (3.68 ns of slack, through the bank select), and the read stages reach lane 0's ``ctx_rdata`` pins in under 1 ns, with 5.46 ns of slack against the lane's own view. Neither cycle is limited by its wire.

Routability
-----------

A trial global route of the placed design (ten congestion iterations) still overflows by about 7,000. The spine is within capacity, but 4,600 congested tiles are vertical crossings of the bank column, where the SRAMs leave no vertical track, and 770 run through the east pads. Every vertical net between the two bank channels, or between a channel and the south of the core, has only the spine for a path, and the bank column stands 1 um from the core's east edge. The chip keeps 70% of Metal2 and Metal3 for the router (the lane keeps 35% and 50%), which halved the overflow. A 30 um corridor east of the bank column, taken from the spine, left the overflow where it was (6,988), so the crossings come from where the channel logic is placed rather than from a missing path. The next steps are placement regions that keep each channel's stages in their channel, and a global route run to convergence. Until one converges, the spine and channel widths above are unconfirmed.

Scan chains
-----------

The core joins the lanes' chains in order (lane 0, 1, 2) and ties ``scan_out`` low, so the placement script stitches the chip-level scan flops ahead of lane 0 by location, after global placement. Chain 0 takes the five falling-edge output-port flops (``clk_half``) and the northern ``clk_core`` flops. Chain 1 takes the ten falling-edge Q capture flops, the other ``clk_sample`` flops, the southern ``clk_core`` flops and the ``clk_ring`` flops, in that order. Falling-edge flops lead each chain, so none of them takes a bit in the same test cycle as the rising-edge flop ahead of it, and a chain crosses only between ``clk_core`` and one outside clock at a time, which the constraints already bound. The split between the chains balances their chip-level lengths. Lane 2's ``scan_out`` drives the ``scan_out`` pad in place of the tie.

Power grid
----------

The core grid is a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) straps, 4 um wide at a 60 um pitch for each net, over Metal1 rails, inside a core ring of 10 um on both top layers. The ring is joined to the pad ring's supply pins, so the 12 VDD and 12 VSS pads on the west, north and east edges feed it. Over every SRAM, Metal5 straps 2 um wide and 20 um apart for each net cross the SRAM's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and the TopMetal1 straps of the core grid pick them up. The lanes end their own grid at TopMetal1 straps, and the chip's TopMetal2 straps cross and join them.

TopMetal1 has 0.021 ohm per square and TopMetal2 0.0145, so a 4 um strap every 60 um gives 0.32 and 0.22 ohm per square for each direction of one net. For a core fed on all four sides, the drop at the middle is about 0.074 x I x R. At an assumed 100 mA per rail that is 0.074 x 0.1 x 0.27 = 2 mV, 0.2% of 1.08 V, well inside the chip level's 1.5% share, and the Metal1 rails add tens of microvolts between straps. The signed-off figure comes from the workload's power.

Output port into 10 pF
----------------------

``out_clk``, ``out_valid`` and ``out_data[3:0]`` use the kit's 30 mA output pad. At the slow corner, into 10 pF, it switches in about 4.1 ns (rising) and 3.9 ns (falling), with edges of about 2.5 ns. The 16 mA pad would take 4.3 ns with 3.8 ns edges, which would eat almost half of the 8.51 ns that the half-period launch leaves at the host. Because the clock and the data leave through pads of the same kind into the same load, their pad delays largely cancel at the host, and the port keeps its 3 ns setup and 1.5 ns hold with several nanoseconds to spare, without a multicycle path. On the placed design, with the clocks propagated before the clock tree and one corner per session, the port had 3.33 ns of setup and 6.80 ns of hold slack at the slow corner, and 4.40 and 6.47 ns at the fast corner. The pad's Liberty limits its load to 2.6 pF, below any board load, so the sign-off configuration lists the pads' pad pins as macro pins held to the range of the pad's tables.
