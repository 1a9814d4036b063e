Chip clock tree: leaf buffers left across an SRAM from their registers (brno_rrx_cts_2)
======================================================================================

In releases 1.2 and 1.3 the tree stage placed the leaf buffer ``clkbuf_3_6__f_u_core.lanes\[1\].frame_unit.shift_clk`` at (1437, 674) um, above lane 1's frame buffer SRAM (y 450 to 641 um), while its four registers (``shift[12]``, ``[17]``, ``[23]``, ``[24]``) lie at y 391 to 429 um below it. The routed leaf went around the macro (0.164 pF) and gave 0.154 ns of clock slew at typical, over the 0.150 ns limit, until the setup stage moved the buffer after routing.

Cause
-----

The tree stage was run step by step on release 1.2's placement database (the same as release 1.3's), printing the leaf's position and loads after each step:

- After ``clock_tree_synthesis`` the buffer is already at (1437.1, 674.3), 306 um from the centre of its loads. Every later step of the stage leaves it there, and legalization moves it 0.4 um.
- Sink clustering does not shape this net (no clustering line for its 32 sinks), and a run without ``-repair_clock_nets`` places it the same.
- With ``-no_obstruction_aware`` the tree builder puts the same branch point at (1437.1, 528.0), inside the SRAM.

So the tree builder's H-tree of the gated clock places two branch points inside the SRAM and gives them their sinks first. Its obstruction-aware legalizer then pushes each point out of the macro, to the edge away from its registers, without giving the sinks to another point. ``clkbuf_3_2__f`` of the same clock sits the same way (336 um, its four loads behind the SRAM; 0.113 pF routed, within the limit). Why the legalizer takes the far edge was not traced inside the tool.

Trial
-----

A step after the tree builder moved every leaf buffer whose loads are all more than 100 um away to the centre of its loads, unless that centre lies inside a macro, ahead of the stage's legalization. On release 1.3's placement it moved eight leaves, among them both of lane 1's::

   CLOCK LEAF clkbuf_3_2__f_u_core.lanes\[1\].frame_unit.shift_clk moved from (1620, 643) to the centre of its 4 loads (1530, 400) um
   CLOCK LEAF clkbuf_3_6__f_u_core.lanes\[1\].frame_unit.shift_clk moved from (1437, 674) to the centre of its 4 loads (1477, 408) um
   CLOCK LEAF clkbuf_4_10__f_u_core.context_store.lane\[2\].port.read_clk moved from (1541, 869) to the centre of its 4 loads (2033, 856) um

The build then ran from the tree stage to sign-off in a clone of commit 3c63e60 with that step added, beside release 1.3, on the release's own placement and lane.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - brno_rrx_cts_2
   * - clock skew and register arrivals after the tree stage (slow)
     - 1.304 to 3.289 ns, mean 2.930 ns
     - the same
   * - estimated slew at the four registers, typical, tree stage
     - 0.068 ns
     - 0.028 ns
   * - global route, func setup (slow)
     - -0.822 ns, overflow 0
     - -0.696 ns, overflow 0
   * - detailed route
     - 54 min, 0 violations
     - 80 min beside the release, 0 violations
   * - ECO, func setup at slow before repair
     - -1.652 ns
     - -1.069 ns
   * - clock leaves over 0.13 ns at typical on the ECO's extraction
     - 4 pins, one leaf (moved by the setup stage)
     - none
   * - setup stage, func setup at slow, flow's extraction
     - +0.058 ns
     - -0.205 ns
   * - sign-off slack, func setup at slow
     - +0.268 ns
     - -0.205 ns (1 of 6,626 endpoints)
   * - sign-off clock slew at typical
     - 101.55 ps
     - 78.87 ps
   * - sign-off hold (worst)
     - +0.028 ns
     - +0.051 ns
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed, routing tool row open
     - SIGNOFF FAIL, 27 passed, slack failed, routing tool row open; antenna, electrical, clocks, DRC and LVS pass

The miss is lane 0's reset release, the path that also binds release 1.3::

   Startpoint: u_core.clocks_resets.lane_resets[0].lane_release$_DFF_PN0_
   Endpoint: u_core.lanes[0].lane
        2    0.272    1.710    1.484    4.325 ^ u_core.clocks_resets.lane_resets[0].lane_release$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    0.091    1.103    1.565    5.891 v _11011_/Y (sg13g2_o21ai_1)
        1    0.140    1.024    1.284    7.175 ^ _11012_/Y (sg13g2_inv_1)
        2    0.072    0.109    0.459    7.633 ^ wire622/X (sg13g2_buf_8)
                                           -0.205   slack (VIOLATED)

The release register, sized 1, drives 0.272 pF with a 1.71 ns slew, and two size-1 gates follow with long wires: the setup stage's repair did not resize or buffer them in this build. The step moves no cell of this path; the path changed through the placement and routing that differ after the step.

Result
------

The tree-stage step removes the cause of the clock slew item (no leaf needed moving after routing), but the build it gave misses setup on a path that the step does not touch, so the step is not in the flow. Release 1.3 keeps the setup stage's repair after routing. To take the step in, the reset release path into each lane needs a driver sized for its wire first.

Not checked: the step's 100 um threshold was chosen from this placement only; ``clkbuf_3_7__f`` of the same clock (two of its four loads behind the SRAM) and ``clkbuf_leaf_6_core_clk_core`` (made so later in the stage, by the clock gate move) are not moved by it.
