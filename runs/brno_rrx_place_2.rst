Chip placement on the complete chip RTL, with scan
==================================================

The floorplan, grid and placement scripts on the synthesis of the complete chip RTL (see the record of that synthesis), with the 1,795 um core and the chip-level scan chains. The lane is still the abstract of the planned lane, so the timing figures are estimates.

::

   DIE 2496 um, core 1794.72 x 1791.72 um at 350.40 351.54
   pads: pitch 92.80 um
   WORST CONTEXT READ 1514 um from u_core.lanes\[0\].lane to u_core.context_store.bank\[3\].bank.sram.macro
   [INFO PSM-0040] All shapes on net VDD are connected.
   SCAN chain 0: 1431 chip flops, out_valid_core$_DFF_NN0_ to u_core.context_store.bank\[0\].bank.read_data\[62\]$_DFFE_PP_, then lanes u_core.lanes\[0\].lane, ...
   SCAN chain 1: 1431 chip flops, u_core.sample_capture.q_capture\[7\]$_DFF_NN0_ to u_core.ring_node.hold\[36\]$_DFF_PN0_, then lanes u_core.lanes\[0\].lane, ...
   SCAN clk_core 2537, clk_half falling 5, clk_sample 10 falling and 192 rising, clk_ring 118
   STAGE 4_place wns -3.557 tns -18.569 hold -0.702

Three problems came up on the way and were fixed:

- With ``scan_en`` held low by case analysis in func, the stitched scan enable reached 3,007 flops unbuffered (``_15444_/SCE 2.51 73.84 -71.33 (VIOLATED)``), because repair leaves constant nets alone. ``scan_en`` stays free in func, as in the lane, with a 1 ns input budget, and the chains are stitched by clock domain so that every hop they add between clocks is one that the constraints already bound.
- ``scan_mode`` is constant in func for the same reason, and its net reached 3.19 ns of slew at the clock and reset muxes. The placement script lifts its case analysis for the electrical repair alone.
- A first stitching that mixed domains by location gave a ``clk_half`` to ``clk_sample`` hop (``_14354_/SCD -1.101``) that no bound covered.
- Synthesis now names every flop after its register (``rename -wire``), which the reports below show.

.. list-table:: Setup at the slow corner after placement, ideal clocks
   :header-rows: 1

   * - group
     - worst endpoint
     - slack (ns)
   * - clk_core, chip registers
     - ``u_core.new_session_clear[14]``
     - 0.689
   * - clk_core, lane ports
     - ``scan_out[1]``, lane 2's scan output through its pad
     - -3.557
   * - clk_half
     - ``out_data_core[3]`` (scan enable)
     - 1.990
   * - clk_out (ideal clocks)
     - ``out_data[0]``
     - 0.093
   * - clk_sample
     - ``u_core.sample_capture.i_capture[0]``
     - 6.273
   * - clk_ring
     - ``ring_dout``
     - 5.888
   * - reset recovery
     - ``u_core.sample_fifo.read_binary[0]``
     - 0.787

The nine failing endpoints are all lane scan ports: ``scan_in`` between lanes (-2.67), ``scan_en`` into the lanes (-0.43) and lane 2's ``scan_out`` at the pads (-3.56). Each counts the abstract's full 5.26 ns budget inside the lane and will be judged again on the lane's own views. With the clocks propagated before the tree, one corner per session, the output port has 3.05 ns of setup and 6.87 ns of hold slack at the slow corner, and 4.29 and 6.51 ns at the fast corner. The slowest path out of bank 3's read registers reaches a lane read stage in 2.88 ns.

The 13 output pads' pad pins exceed their Liberty slew and capacitance limits under the 10 pF board load, as expected. The routability-driven placer reported ``Number of overflowed tiles: 27714 (23.15%)``. A trial global route on the first placement did not finish its overflow iterations in 25 minutes (34 of 50), so routability is the open risk of this floorplan and is not yet measured.
