Chip clock tree
===============

``make chip-cts`` (``flow/brno_rrx/5_cts.tcl``) on the placements of the previous records. Leaves hold at most 8 sinks, the tree is split again where a buffer drives more, and the SDC is read again once the tree exists, with ``::clock_tree_built`` set, so that the port budgets count from the mean register arrival. Timing is estimated from placement with the lane views of an unsigned lane, so every figure is an estimate.

First tree
----------

With the lanes and SRAMs on the clock net, the tree builder put them and the 38 clock gates on one macro tree (``Clock net "core_clk_core" for macros has 41 sinks``) and the 1,329 registers on another. Balancing the two with the lanes' insertion delay left the gated registers far ahead of the others::

   0.90         network latency u_core.registers.lane_counters[2].used.frames_bad_counter.value[11]$_DFF_PN0_/CLK
           3.36 network latency u_core.context_store.lane[0].port.read_word4[1]$_DFF_PN0_/CLK
           2.46 skew
   STAGE 5_cts wns -1.876 tns -108.005 hold -2.446

Fixes
-----

- The lanes' and SRAMs' clock pins leave the net before the tree is built. Afterwards each SRAM joins the leaf of the nearest register on the ungated tree of its clock.
- Each lane joins the point of the register tree that arrives one lane insertion delay ahead of the mean register arrival. The insertion delay is read from the slow view's ``max_clock_tree_path`` arcs (1.54 ns), and a micron of wire to the pin counts as 0.5 ps. ``LANE CLOCK u_core.lanes\[0\].lane on core_clk_core_regs at 0.95 ns, target 0.92 ns (insertion 1.54 ns)``.
- Each clock gate moves from its own shallow tree onto the register tree of its clock, at the point that arrives its measured downstream latency ahead of the mean register arrival, and the buffers left without loads are removed (``CLOCK GATES 35 moved onto the register trees``).
- ``-balance_levels`` and 200 um between buffers took the register tree from 13 to 9 levels.
- The clock divider is moved like a clock gate. Its downstream latency is measured through the test clock mux and the inverters in front of the falling-edge registers, taking the earlier of the rising and falling arrivals at each clock pin.
- ``out_clk`` leaves from the leaf buffer of the clk_half register tree (``FORWARDED CLOCK pad_south_13_out_clk on clknet_1_0__leaf_out_clk_core_regs``), so that it carries the same tree latency as the output port's registers.

With these, the clk_core registers arrive between 2.68 and 3.35 ns at the slow corner (1,303 ungated, mean 2.92 ns) and the big gated groups between 2.80 and 3.06 ns. The clk_sample and clk_ring registers have trees of their own (1.0 to 1.25 and about 1.86 ns), which matters little since both are asynchronous to clk_core.

.. list-table:: After the tree and repair, in the flow's session with both corners loaded
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - first tree, placement with mouth buffers
     - -1.876
     - -108.0
     - -2.446
   * - gates and macros joined by arrival, same placement
     - -1.950
     - -90.8
     - -1.534
   * - same, placement of ``brno_rrx_place_7``
     - -1.846
     - -76.9
     - -1.310
   * - divider joined by arrival
     - -0.582
     - -2.802
     - 0.028
   * - ``out_clk`` from the clk_half tree
     - -0.432
     - -2.053
     - 0.028

Moving the divider removed the hold misses on clk_half, whose registers had arrived 2 ns after the clk_core registers (``out_valid_core``, -1.53 ns), and with them the recovery misses of lane 2's frame unit (-1.67 ns), which lay behind three ``sg13g2_dlygate4sd3_1`` of 1.2 to 1.7 ns each that hold repair had put on the reset tree.

What is left
------------

The flow's session holds both corners, and the closing notes of the sign-off tool warn that a generated clock's latency then mixes them. Its last miss is ``out_data[*]`` against ``out_clk`` (-0.43 ns), where the forwarded clock's pad delay is the fast corner's (1.83 ns against 4.32 for the data pad at the same 10 pF). We therefore timed the saved database again with one corner loaded at a time::

   CORNER slow setup -3.353734274106745 hold 0.07746159488649024 tns -48.35893244947736
   CORNER fast setup -2.612678591868571 hold 0.028277381236941696 tns -12.630385095299882

With one corner, the output port meets setup by 3.16 ns at the slow corner, and two misses appear that the two-corner session did not report:

- ``rst_n`` of every lane, -3.35 ns at the slow corner. The lane's view asks for the reset 5.26 ns ahead of its clock pin. The reset leaves the core synchronizer at 3.30 ns (its register sits on the late end of the tree) and crosses the spine through seven ``sg13g2_buf_1`` of the electrical repair and the lane's soft-reset gate, arriving at 7.79 ns against 4.44. A reset register per lane beside its port corner, clocked early, or a lane budget that allows for the chip's tree, is needed.
- ``scan_in`` between lanes, -2.61 ns at the fast corner, against the lanes' own scan budgets. The lanes' clock pins were placed for the slow corner's insertion delay (1.54 ns), while the fast view's is 0.68 ns.

The detailed router has not run on this tree, so every figure rests on placement estimates and on the views of an unsigned lane.
