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
     - ``status[4:0]`` (30 mA)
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
     - top of the bank column, pins down into channel 0
   * - bank 1
     - R0
     - 1,054.1, 790.0
     - pins down into channel 1
   * - bank 2
     - R0
     - 1,054.1, 582.1
     - pins down into channel 2
   * - bank 3
     - R0
     - 1,054.1, 378.0
     - pins down into channel 3, which opens onto the foot of the spine above the frame buffers
   * - frame buffers of lanes 0, 1 and 2
     - R0
     - 548.6, 985.4 and 1,421.8, all at y 98.3
     - a row against the east edge, toward the output pads, pins facing the south strip

A strip of 30 um stays free above the north row. The five status pads sit above the north lanes, and the placement script moves each register that drives an output pad to the core edge in front of its pad, so the status registers need that strip. Without it the status paths ran around lane 0 and missed their budget by 0.53 ns. The north row leaves 60 um below it for the escape of the north lanes' pins. Each lane has 182 pins at a 1.44 um pitch, a row of 262 um that is wider than half the spine, so about 110 of each lane's wires run along this channel before they turn into the spine. Each bank has a channel of its own below its pin edge, which holds its bank request stage and its bank read register. The four channels share the height that the banks leave between the north lanes' escape and the frame buffer row, 87.7 um each. Rows are cut 10 um beside and 5 um above and below every macro, and three more rows are kept free under every pin edge for the pin escapes.

The bank column is placed against the east edge of the core, level with lane 2, so that the spine between them is the only route from any lane to any bank and no bus crosses a macro. The north lanes reach the spine from above and lane 2 from its foot, so the three lanes' request stages sit at the two ends of the spine, and the bank stages sit in the channels that open onto it. The frame buffers are pushed east because the output pads are at the east end of the south edge, while the sample pads at the west end need only the capture flops and the FIFO.

Spine
-----

Each lane has a 78-bit request bus and a 64-bit read bus, so the spine carries 3 x 142 = 426 wires from top to bottom. Metal2 and Metal4 run vertically at a 0.48 um pitch, 4.2 tracks per um together, and with half of them left for the stages' own wiring and the power grid's vias, 2.1 tracks per um carry the buses. The buses need 426 / 2.1 = 205 um. This is what set the core's width. The placed spine between lane 2 and the bank column is 249 um, because the core came out wider at 52% once the scan flops were counted (see Die and core).

Worst context read path
-----------------------

The farthest pair is lane 0 and bank 3. Lane 0's port corner lies at (927.6, 1,175.6) um. Bank 3's address and control pins lie at the middle of its pin edge, at (1,446.3, 378.0) um, 519 um across and 798 um down, 1,316 um in all. Its write and read data pins spread along the whole 784 um edge, and the farthest of them (bit 63 at the east end) is 1,709 um from lane 0's port corner. The floorplan script prints this figure for every run (``WORST CONTEXT READ`` in the floorplan log).

Each long wire has a cycle of its own in the six-cycle read: the lane request stage at the port corner drives the bank request stage beside the bank's pin edge (edge 1 to 2), and the bank read register drives the lane read stage at the port corner after the bank select (edge 4 to 5). On the placement of the 1,795 um core at the slow corner, the slowest path out of bank 3's read registers reaches a lane read stage in 4.12 ns (3.68 ns of slack, through the bank select), and the read stages reach lane 0's ``ctx_rdata`` pins in under 1 ns, with 5.46 ns of slack against the lane's own view. Neither cycle is limited by its wire.

As built in release 1.1, the read from bank 3 to lane 0 measures as below at the slow corner, on the finished chip's netlist with sign-off's slow parasitics, clk_core propagated (``make context-read-timing``, one line per stage, worst path of each stage; the lane's side of edges 0 to 1 and 5 to 6 is timed through the lane's own slow Liberty view, not flat). The own check ``context-read`` counts 6 edges from request to lane register for all 96 reads, every lane against every bank, in the chip testbench.

.. list-table::
   :header-rows: 1

   * - edges
     - stage
     - worst path
     - arrival (ns)
     - slack (ns)
   * - 0 to 1
     - lane request
     - lane 0's ``ctx_we`` pin to ``context_store.lane[0].port.request_write``
     - 4.074
     - 6.468
   * - 1 to 2
     - bank request
     - ``lane[0].port.request_valid`` to ``bank[3].bank.bank_enable``
     - 5.894
     - 4.515
   * - 2 to 3
     - SRAM address
     - ``bank[3].bank.bank_write`` to the SRAM's ``A_WEN``
     - 3.110
     - 6.783
   * - 3 to 4
     - bank read
     - the SRAM's ``A_DOUT[41]`` to ``bank[3].bank.read_data[41]``
     - 8.256
     - 2.239
   * - 4 to 5
     - lane read
     - ``bank[3].bank.read_data[31]`` to ``lane[0].port.ctx_rdata[31]``
     - 7.273
     - 3.237
   * - 5 to 6
     - lane input
     - ``lane[0].port.ctx_rdata[48]`` to lane 0's ``ctx_rdata[48]`` pin
     - 3.610
     - 5.054

The SRAM's own access is the tightest stage, with 2.239 ns to spare; neither long wire limits its cycle. These figures come from our own script on release 1.1's finished database (run after the release's ``make signoff``), not from sign-off's timing reports, which list only each path group's worst paths and were not searched for this read.

Routability
-----------

The SRAMs block Metal1 to Metal4 and the lanes every signal layer, so the spine is the only vertical path through the middle row, and a net between two channels, or between a channel and the rows above or below the bank column, must run through it. The global router builds each net's tree from the pins' positions and only then routes each branch around the blockages, so a net with pins in two channels at the same x is joined straight across the banks between them. On the first placements such nets overflowed the bank column and the pad ring beyond it. The placement script therefore keeps each channel's registers in its channel and reaches each channel only from its mouth:

- Each bank's named registers and clock gate are fenced into the rows of its channel during global placement, together with the gates that lie wholly between them and the bank's SRAM (the read register's load enables, which synthesis leaves unnamed). No other cell may enter, so the requester selects, the banks' phase copies and the lanes' bank select stand in the spine.
- The requester selects are not fenced. Synthesis keeps every register that the RTL duplicates, so each bank's phase copy drives only its own select. Fenced into a region of the spine beside each bank's mouth, the selects took 15% more global-route demand and left overflow, because every request bit then runs to four heights of the spine (run brno_rrx_place_11).
- After the fences are removed, every cell that repair or legalization leaves in a channel goes back to the spine beside the mouth, unless it is fenced there, a mouth buffer, or wired only to the channel.
- The rows east of the spine above the bank column are cut, because every cell there would reach a channel only across a bank.
- Every net with pins both inside a channel (the bank's pin edge included) and outside it is split by a buffer just inside the channel's mouth, once after global placement and once after the electrical repair, so that no tree joins two channels directly. The buffers are spread over the mouth's height in the order of their pins.
- The scan chains visit the flops by stretches of rows that the macros divide.
- Each channel's clock sinks (its SRAM, request stage, read register and clock gate) hang on one clock buffer just inside the mouth, placed before the clock tree, so that the tree enters the channel once, from the spine. Left to the tree builder, a clock buffer in one channel drove buffers in another straight across the banks between them.
- In the route stage the clock nets lose the tree's non-default rules and may use Metal2.

The spine carries about 560 wires between the two mouths (the four banks' 256 read data wires on their way to the lanes' bank select, and the four requesters' request buses), against the 426 that its width was first derived from. Its 249 um give about 520 tracks on each of Metal2 and Metal4, less about 15% under the grid's via stacks, so the chip keeps 85% of Metal2, 80% of Metal3 and 95% of Metal4 and Metal5 for the router.

Channel mouths
--------------

Each channel opens only onto the spine, so every wire between a bank and the rest of the chip crosses the mouth, a vertical line at the bank column's west edge, on a horizontal layer. Metal3 and Metal5 run horizontally at a 0.42 um pitch and the grid has no straps on them in the channels, so a mouth of height h gives 2 h / 0.42 tracks. Metal2 and Metal4 run along the mouth and give none. ``scripts/mouth_wires.tcl`` counts, on a placed database, the nets with pins both inside and outside each channel against those tracks.

.. list-table::
   :header-rows: 1

   * - floorplan
     - channel
     - height (um)
     - wires across the mouth
     - tracks
     - share
   * - two banks a channel (brno_rrx_route_6)
     - A (banks 0 and 1)
     - 153.4
     - 541
     - 730
     - 74%
   * -
     - B (banks 2 and 3)
     - 149.6
     - 556
     - 712
     - 78%
   * - one bank a channel (placement of brno_rrx_route_9)
     - below bank 0
     - 89.1
     - 238
     - 424
     - 56%
   * -
     - below bank 1
     - 89.1
     - 189
     - 424
     - 45%
   * -
     - below bank 2
     - 85.3
     - 288
     - 406
     - 71%
   * -
     - below bank 3
     - 88.4
     - 174
     - 420
     - 41%

A bank needs 74 wires of selected request (eight address bits, the enable, the write and 64 data bits) and 64 of read data, 138 in all, with the requester select outside at the mouth. The counts above are higher because repair buffers and some of the read register's gates land on the other side of the mouth, and a scan chain enters and leaves each channel.

With two banks facing one channel, both banks' requester selects (150 ``sg13g2_mux4_1``) and their mouth buffers stood at one 150 um mouth, beside the spine's own vertical traffic, and the detailed router left 797 of its 810 violations there after ten passes (brno_rrx_route_6). Placement settings did not thin that cluster (brno_rrx_place_10). One bank per channel halves the selects at each mouth and spreads them over four heights of the spine, and each mouth carries one bank's wires in a little over half the height. Global route then ends without overflow. The detailed router, however, still leaves violations, now along the whole strip of the spine in front of the bank column rather than at one mouth (2,203 after pass 5, brno_rrx_route_9): the spine's rows hold 50% to 110% of their area in cells in 25 um tiles, while the area south-west of lane 2 stays nearly empty. Thinning the spine is the next step.

Clock plan
----------

The tree is built to target arrivals at the slow corner, counted against the mean arrival M of each clock's own registers, which the port budgets and the port skew limits count from.

.. list-table::
   :header-rows: 1

   * - sinks
     - target arrival
     - how
   * - ``clk_core`` registers and port registers
     - M
     - the tree builder's leaves, each moved to the centre of its registers where it lies over 100 um away, or split into one buffer for each side of a macro that its registers straddle
   * - context banks and their channels' registers
     - M
     - one clock buffer at each channel's mouth, moved onto the point of the register tree that brings the channel to M
   * - frame buffers
     - M
     - the leaf of the nearest register
   * - clock gates
     - M at their registers
     - each gate on the point of the tree that brings its registers to M
   * - lanes
     - M less the view's insertion delay, at the slow and the fast corner
     - the register tree's root net
   * - output divider register
     - M less 0.25 ns
     - a tree point ahead of the mean, because ``scan_en`` makes it a port register
   * - ``status`` registers
     - M less 0.4 ns
     - a ``sg13g2_buf_4`` of its own for each, fed from the point of the register tree nearest that arrival, because the board samples ``status`` at the next edge at the ``core_clk`` pin and the pad alone takes about 4.3 ns into 10 pF at slow
   * - ``clk_half`` registers and ``out_clk``
     - M plus the divider's own delay
     - ``out_clk`` leaves from the ``clk_half`` leaf nearest its pad
   * - ``clk_sample`` registers and the I capture
     - M of ``clk_sample``
     - two buffers after the sample mux
   * - Q capture
     - the sample mux output
     - inverters straight from the mux, two delay cells on each ``smp_data`` input

``core_clk`` enters at the west pad, where a buffer drives the trunk to the root of the register tree at the middle of the chip's registers. Trunk nets, those two or more buffers above a leaf, are routed at double width and spacing, because the routed clock wiring moves the chip's mean against the lanes' fixed insertion delay. The tree builder's obstruction-aware legalizer can push a branch point out of an SRAM to the far edge from its registers, as it did with lane 1's frame unit clock across its frame buffer, so each leaf is checked against its registers' centre after the tree is built and again after the clock gates move (run brno_rrx_place_14). The smp_clk pad's falling delay is 1.41 ns at the slow corner with a 1 ns input transition, more than the plan assumed, so a shorter tree alone would not give the Q capture its hold, and each ``smp_data`` input passes two delay cells (6.1 ns of setup is left).

As built, measured at the slow corner on the finished chip (own check ``clock-tree`` and sign-off's port skew):

.. list-table::
   :header-rows: 1

   * - sinks
     - release 1.1 (c44bc68)
     - release 1.0 (ec52b28)
     - brno_rrx_signoff_5 (f034afb)
   * - ``clk_core`` registers
     - 1.616 to 3.303 ns, mean 2.780 ns
     - 1.658 to 3.211 ns, mean 2.781 ns
     - 1.153 to 2.671 ns, mean 2.197 ns
   * - SRAM clock pins
     - 2.270 to 3.156 ns
     - 2.279 to 3.107 ns
     - 1.688 to 2.523 ns
   * - lanes (clock pin plus the view's 1.536 ns)
     - lanes 0 and 1 +0.066 and +0.073 ns from M, lane 2 +0.295 ns (fast: +0.162, +0.164, +0.317 ns)
     - 2.405 to 2.424 ns, 0.357 to 0.375 ns ahead of M
     - 2.190 to 2.276 ns, within 0.1 ns of M
   * - ``status`` registers
     - ahead of M, listed as clocked apart (sign-off's port skew figure 0.830 ns)
     - about 1.09 ns ahead (``status_core[3]`` at 1.648 ns against 2.741 ns)
     - about 1.01 ns ahead (``status_core[1]`` at 1.130 ns against 2.143 ns)

Release 1.1's column reads sign-off's parasitics of each corner (capacitance x1.12 at slow); the older columns read the finish stage's nominal extraction. The fast figures of release 1.1 come from the own check's script run again on the release database, since the check stops at its first failing corner. Lane 2 is late because its clock buffer was chosen on the root net's wires and the ECO then routed that trunk again: the rerouted root net reaches lane 2's buffer at 1.042 ns with 0.568 ns of slew, against 0.874 ns for lanes 0 and 1.

The f034afb column is not a baseline: that build's ECO left 32 trunks open, which drops wire from the tree. On its routed database, before any ECO, the own check's script reads the chip registers at 1.625 to 2.994 ns (mean 2.717 ns) and the lanes 0.313 to 0.344 ns ahead of M at slow with nominal parasitics, and 0.40 ns ahead with the slow corner's (runs/brno_rrx_eco_3.rst). The lanes thus miss their target as the tree is built and routed, and the ECO's fresh trunk routing adds about 0.06 ns. Since commit a430898 the ECO balances them: one ``sg13g2_buf_2`` at each lane's clock pin, chosen at slow against M. The ``status`` registers lead M by about 1.0 ns. With that lead their output setup at the pin kept 0.48 ns at slow in a probe session on release 1.0's database (nominal parasitics, one corner), so the planned 0.4 ns would miss it; sign-off's configuration lists them as registers clocked apart for pin timing (doc/interface.rst).

Scan chains
-----------

The RTL chains the lanes (lane 0, 1, 2) through one ``clk_core`` link flop after each lane, so that each lane's port budget (5.26 ns of the 8.26 ns cycle at its scan output and at its scan input) is not shared with the wire to the next lane. After global placement the placement script stitches the chip-level scan flops by location between the last link flop and the ``scan_out`` pad. Chain 0 takes the five falling-edge output-port flops (``clk_half``) and the northern ``clk_core`` flops. Chain 1 takes the ten falling-edge Q capture flops, the other ``clk_sample`` flops, the southern ``clk_core`` flops and the ``clk_ring`` flops, in that order. Falling-edge flops lead each chip segment, so none of them takes a bit in the same test cycle as the rising-edge flop ahead of it, and a chain crosses only between ``clk_core`` and one outside clock at a time, which the constraints already bound. The split between the chains balances their chip-level lengths. The flop nearest the ``scan_out`` pad ends the chain, and it is never a synchronizer's first stage.

Power grid
----------

The core grid is a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) straps, 4 um wide at a 60 um pitch for each net, over Metal1 rails, inside a core ring of two nets on both top layers. Its west and east segments are TopMetal1, 10 um wide and 2 um apart. Its north and south segments are TopMetal2, which run the whole core side: beside a TopMetal2 line wider than 5 um over a run of more than 50 um the kit asks 5 um of space (rule TM2.bR), so these are 8.5 um wide and 5 um apart. Both layers' rings then span the same 26.5 um outside the core, and the grid generator joins them to the pad ring's supply rails on every edge (148 TopMetal2 straps). Our own check of TM2.bR on the finished GDS (``make tm2-wide-spacing``) stands in for that rule, since the kit's KLayout deck codes the rule as a separation between TopMetal2 and its own wide part, which gave no marker on two 10 um lines 2 um apart under KLayout 0.30.8 (run tm2_wide_spacing_1). The check's self-test (``make tm2-wide-spacing-selftest``) must fail on that pair. The ring is joined to the pad ring's supply pins, so the 12 VDD and 12 VSS pads on the west, north and east edges feed it. Over every SRAM, Metal5 straps 2 um wide and 20 um apart for each net cross the SRAM's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and the TopMetal1 straps of the core grid pick them up. The lanes end their own grid at TopMetal1 straps, and the chip's TopMetal2 straps cross and join them.

TopMetal1 has 0.021 ohm per square and TopMetal2 0.0145, so a 4 um strap every 60 um gives 0.32 and 0.22 ohm per square for each direction of one net. For a core fed on all four sides, the drop at the middle is about 0.074 x I x R. At an assumed 100 mA per rail that is 0.074 x 0.1 x 0.27 = 2 mV, 0.2% of 1.08 V, well inside the chip level's 1.5% share, and the Metal1 rails add tens of microvolts between straps. The signed-off figure comes from the workload's power.

Output port into 10 pF
----------------------

``out_clk``, ``out_valid`` and ``out_data[3:0]`` use the kit's 30 mA output pad. At the slow corner, into 10 pF, it switches in about 4.1 ns (rising) and 3.9 ns (falling), with edges of about 2.5 ns. The 16 mA pad would take 4.3 ns with 3.8 ns edges, which would eat almost half of the 8.51 ns that the half-period launch leaves at the host. Because the clock and the data leave through pads of the same kind into the same load, their pad delays largely cancel at the host, and the port keeps its 3 ns setup and 1.5 ns hold with several nanoseconds to spare, without a multicycle path. On the placed design, with the clocks propagated before the clock tree and one corner per session, the port had 3.33 ns of setup and 6.80 ns of hold slack at the slow corner, and 4.40 and 6.47 ns at the fast corner. The pad's Liberty limits its load to 2.6 pF, below any board load, so the sign-off configuration lists the pads' pad pins as macro pins held to the range of the pad's tables.
