Chip placement and tree: the lane reset cone and leaves across a macro (brno_rrx_place_14)
=========================================================================================

This trial judged two flow changes at global route before release 1.4: the lane reset cone placed beside each lane's ``rst_n`` pin (commit d2e6541, flow/brno_rrx/4_place.tcl) and the tree-stage step for leaves across a macro (commit bd40edb, flow/brno_rrx/5_cts.tcl). Both ran on the floorplan and power grid of a rebuild of commit 985a12c (the flow of release 1.3), made in a fresh clone; its lane's finished DEF is the one that release 1.4 later built, byte for byte. The stages ran with the thread counts that mk/chip.mk pins. The trial was not routed in detail.

Lane reset release
------------------

Release 1.3's worst path starts at ``lane_resets[0].lane_release`` and passes the two unnamed gates of the scan bypass (``rst_lane_n = lane_sync_n & (lane_release | scan_mode)``, an ``sg13g2_o21ai_1`` and an ``sg13g2_inv_1``) before the lane's ``rst_n`` pin. The placement stage moved the synchronizer and the release flop beside the pin after global placement, but not the two gates. On the rebuild's placement they stood far from both ends::

   lane_release flop      (1258, 1504) um
   _11011_ o21ai_1        ( 926,  794) um
   _11012_ inv_1          (1252,  809) um
   lane 0 rst_n pin       (1258, 1528) um

So the release crossed about 1,000 um to the first gate and 720 um back to the pin, and its slack depended on how the repair rounds buffered those wires (``wire4771``, ``wire4772`` and ``wire622`` at global route here; +0.268 ns in release 1.3 and -0.205 ns in brno_rrx_cts_2).

The placement stage now traces the pin's private fan-in (a driver joins when every load of its output is the pin or a member) from the named reset flops and moves the whole cone beside the pin::

   LANE RESET u_core.lanes\[0\].lane at 1258.1 1515.1: 6 cells (sg13g2_inv_1 sg13g2_mux2_2 sg13g2_o21ai_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1)

After legalization the gates lie within 50 um of the pin, the inverter drives 0.015 pF with a 0.13 ns slew, and the size-1 cells need no upsizing for what is left of the wire. Slack of each lane's reset path at slow on the global-route database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - lane
     - rebuild of 985a12c
     - with the reset cone
   * - 0
     - +1.137 ns (from ``lane_release``)
     - +3.595 ns (from ``lane_sync.stage2``)
   * - 1
     - +1.019 ns
     - +3.742 ns
   * - 2
     - +3.119 ns
     - +3.604 ns

Leaves across a macro
---------------------

The step runs after the tree builder and again after the clock gates have moved. A leaf buffer (one that drives only register and clock gate pins) whose loads' centre lies over 100 um away moves to that centre, and where that centre lies inside a macro, the leaf gets a copy of itself for each side of the macro::

   CLOCK LEAF clkbuf_3_2__f_u_core.lanes\[1\].frame_unit.shift_clk moved from (1620, 643) to the centre of its 4 loads (1530, 400) um, 332 um
   CLOCK LEAF clkbuf_3_6__f_u_core.lanes\[1\].frame_unit.shift_clk moved from (1437, 674) to the centre of its 4 loads (1477, 408) um, 306 um
   CLOCK LEAF clkbuf_3_7__f_u_core.lanes\[1\].frame_unit.shift_clk for the 2 loads north of a macro at (1380, 656) um
   CLOCK LEAF clkbuf_3_7__f_u_core.lanes\[1\].frame_unit.shift_clk_south for the 2 loads south of a macro at (1421, 429) um
   CLOCK LEAF clkbuf_4_10__f_u_core.context_store.lane\[2\].port.read_clk moved from (1541, 869) to the centre of its 4 loads (2033, 856) um, 505 um
   CLOCK LEAF 9 leaves moved after the tree builder
   CLOCK LEAF clkbuf_4_12_0_core_clk_core_regs moved from (788, 510) to the centre of its 7 loads (493, 459) um, 344 um
   CLOCK LEAF 1 leaves moved after the clock gates

``clkbuf_3_7__f``, which brno_rrx_cts_2's version of the step left (two loads on each side of the frame buffer SRAM), is now split. On the tree stage's database no leaf is left with its loads' centre over 100 um away, where the rebuild had seven. ``clkbuf_leaf_6_core_clk_core`` is not a leaf by the step's rule: it drives one pin, the select multiplexer of ``clk_half`` (``clock_divider.clock_select.select``), 450 um away, with an ``sg13g2_buf_8``. Its place sets the clock of the output port, which the tree stage balances later in the stage, so the step leaves it. Its slew is judged by sign-off's clock slew item in the release.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage (slow)
     - rebuild of 985a12c
     - trial
   * - placement
     - wns -0.495, tns -1.227, hold -0.700 ns
     - wns -0.495, tns -1.229, hold -0.700 ns
   * - clock tree
     - wns -0.502, tns -3.994, hold -1.798 ns
     - wns -0.492, tns -4.041, hold -1.791 ns
   * - global route, after func repair
     - wns -0.822, tns -6.476 ns, overflow 0
     - wns -0.668, tns -6.007 ns, overflow 0
   * - global route, wire
     - 2,369,282 um
     - 2,359,742 um
   * - global route, shift hold after repair
     - +0.031 ns
     - +0.022 ns

The clock slew at the lanes' ``clk`` pins on the trial's global-route database, placement parasitics, one corner a session (max of rise and fall)::

   corner    lane 0   lane 1   lane 2
   slow      0.460    0.518    0.487
   typical   0.336    0.401    0.368
   fast      0.265    0.331    0.299

The lane's timing views of release 1.4 are characterised at lane 1's figures (commit 1f1b1db). The rebuild's database gave the same figures. They are estimates from placement parasitics, measured before any routed database of this flow existed; the own check ``clock-tree`` reads the routed figure with sign-off's parasitics and fails where a pin is more than 0.05 ns slower than the views' edge.

Not run
-------

The trial was not routed in detail. The rebuild's detailed route was still in its eleventh iteration with 224 violations after 66 minutes, where release 1.3's took 54 minutes to 0 violations, so its routed figures were not waited for. Release 1.4 is the first build of both changes through routing and sign-off.
