Own checks
==========

Seven targets of the specification and the work plan are not measured by ``signoff``, or not in a way that serves this chip, so short scripts of our own cover them. Each one is a make target in ``mk/checks.mk``, writes its scratch files to ``build/checks/``, and fails when it cannot run: a missing file or tool, a line that it cannot parse, a compile error or a time-out fails the target, and nothing is skipped silently. ``make own-checks`` runs all seven, with the scan shift on the finished netlists (``scan-shift-final``).

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it measures
     - passes when
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.sh``
     - a four-state Icarus simulation of ``brno_rrx`` (RTL with the kit's cell, pad and SRAM models) and of ``rrx_lane`` alone, with every register starting unknown
     - from eight ``ring_clk`` cycles after the release of ``rst_n`` for 20 us, ``out_clk``, ``out_valid``, ``out_data``, ``ring_dout``, ``status[4:0]`` and ``scan_out`` are 0 or 1 at every clock edge, and the lane's ``frozen``, ``ctx_req``, ``ctx_we``, ``ctx_done``, ``bit_valid``, ``bit_end`` and ``scan_out`` are 0 or 1 from ten cycles after its reset; then ``rst_n`` falls three times with every lane out of reset (``clk_core`` stopped low, stopped high, and running, 2 ns after an edge), and each time the ``rst_n`` pin of all three lane instances is 0 within 0.1 ns
   * - ``context-read``
     - ``scripts/context_read.sh``
     - the chip RTL restores three preloaded sessions after a ring write of ``SCHEDULE`` and a strobe; each of the 96 reads is timed from the edge that registers ``ctx_req`` in the lane to the edge at which the lane loads ``ctx_rdata``
     - every read takes exactly six ``clk_core`` edges, every lane reads each bank eight times, the data is the stored word and the lane loads it, and no ``set_multicycle_path`` appears in ``constraints/``
   * - ``chip-utilization``
     - ``scripts/chip_utilization.py`` (``openroad -python``)
     - the plan's chip-wide starting utilization from the floorplan databases ``build/brno_rrx/2_floorplan.odb`` and ``build/rrx_lane/2_floorplan.odb``, which hold the synthesized cells with their scan flops swapped in: chip-level standard cells, each lane's standard cells, and every SRAM of both levels, over the chip's core area
     - 50% to 54%
   * - ``scan-shift``, ``scan-shift-final``
     - ``scripts/scan_shift.py``
     - a pattern shifted through both chains of the lane netlist, then of the chip netlist with each lane as its netlist, with ``scan_mode`` and ``scan_en`` high at 20 MHz; ``scan-shift`` reads the placed netlists (CI), ``scan-shift-final`` the finished ones (``7_finish.v`` of both levels)
     - 256 pseudo-random bits come out of each chain intact after exactly the number of shift cycles that the traced chain gives
   * - ``flat-timing``
     - ``scripts/flat_timing.sh`` and ``flat_timing.tcl`` (``sta``)
     - setup and hold of the chip's final netlist with every lane instance linked as the lane's final netlist and annotated with the lane's SPEF, per mode and corner
     - no negative setup or hold slack in ``func`` or ``shift`` at the slow, typical and fast corners, and no driver without parasitics but the chip's ports and its pad cells' bond pad pins, the board's side of the pads, which no extraction holds (counted apart); the names listed must add up to the tool's counts
   * - ``clock-tree``
     - ``scripts/clock_tree.tcl`` (``openroad``)
     - the insertion delay and skew of ``clk_core`` on the finished chip, one corner a session (slow and fast): every chip register on the rising edge of ``clk_core`` and every SRAM clock pin from the database and its SPEF, and each lane's registers as the arrival at its clock pin plus the mean ``max_clock_tree_path`` of its view, which ``signoff`` leaves out of the chip's clock figures
     - each lane's mean register arrival lies within the 0.25 ns setup uncertainty of the chip registers' mean, because both levels' port budgets count from that mean
   * - ``top-layer``
     - ``scripts/top_layer.py``
     - the signal layers of the finished chip from ``build/brno_rrx/7_finish.def``: the layers and vias of every regular net's routing, the wiring of every special net that is no supply, and the place of every port pin above Metal5
     - every routed net stays on Metal1 to Metal5 and their vias, no special signal net is wired above Metal5, and every port pin above Metal5 lies inside a bond pad; it stands in for sign-off's ``routing:top_layer``, which counts the bond pads' port pins as signal nets above Metal5

Pass rules
----------

The utilization band is the specification's 52% starting utilization with two points either side, read where both levels enter placement. Two points of a 1.8 mm core are about 64,000 um2 of cells, roughly what timing repair adds to one level, so placement and later stages are not held to it. A figure outside the band means that the floorplan's core no longer fits the design, and the core size in the chip floorplan section has to be derived again. Fillers and decaps are listed and not counted, and any macro that is neither an SRAM nor a lane fails the script.

The context read is measured on the RTL with zero-delay cells, so it checks the pipeline depth of every lane and bank pair. That the depth is met at 8.51 ns without a multicycle path is for sign-off timing, and the script only holds the constraints free of such an exception. Any ``set_multicycle_path`` in ``constraints/`` fails it, because a wildcard or a clock-wide exception can reach the read path without naming it.

The scan check traces each chain in the netlist from ``scan_in[k]`` through buffers, lanes and pads to ``scan_out[k]``, and follows each flop's clock back to its port to find its edge. Falling-edge flops lead the chip's chains, and the bit that a falling-edge flop passes to a rising-edge one moves in the same cycle, so a chip chain shifts in one cycle fewer than it has flops. Every scan flop of the netlist must sit on exactly one chain. The cell models are the kit's, compiled with 100 ps on every register output (a copy made in ``build/checks/scan_shift/``), so that a clock tree or clock gate in a zero-delay netlist cannot let a bit pass two flops on one edge.

Flat timing reads each level's sign-off out folder (``layout/final.v`` and ``parasitics/CORNER.spef``). Each mode and corner runs in a session of its own, with the kit's cell, pad and SRAM libraries of that corner (the SRAMs' fast corner is characterised at -55 C).

Results
-------

The table below is the first run of the checks; the README and runs/ give the later ones. Run on the signed-off lane and on the finished chip of runs brno_rrx_route_6 and brno_rrx_signoff_1 (the chip's database still has the router's 810 violations). Reset, context read and utilization read the RTL and the floorplan databases, which did not change; they were not run again for this table, and their figures are those of their earlier run.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
   * - ``reset-xcheck``
     - pass
     - chip 3,350 samples, lane 2,350 samples, none unknown
   * - ``context-read``
     - pass
     - 96 reads, every one six edges, lane 0 from bank 3 included
   * - ``chip-utilization``
     - pass
     - 52.16%: chip-level cells 265,405 um2, three lanes 606,100 um2, ten SRAMs 891,424 um2, core 3,379,933 um2
   * - ``scan-shift``, ``scan-shift-final``
     - pass on the placed and on the finished netlists
     - lane chains 969 and 969 flops; chip chains 4,341 and 4,341 flops in 4,340 cycles each, 256 bits intact through each
   * - ``flat-timing``
     - fail
     - func: setup -2.445 ns, hold -0.178 ns (slow); +1.969 ns, -0.065 ns (typical); +3.617 ns, -0.045 ns (fast). shift: hold -0.415, -0.196 and -0.099 ns. 34 port nets (bond pad to pad cell, no wire) have no parasitics.
   * - ``clock-tree``
     - fail
     - finished chip, extracted: chip registers 3.496 ns mean at the slow corner (1.455 ns fast); lanes -0.222, -0.280 and +0.074 ns from it (slow; lane 1 outside 0.25 ns), +0.007, -0.046 and +0.276 ns (fast; lane 2 outside). On the clock-tree database with placement parasitics it had passed (+0.044 to +0.086 ns slow). A copy with lane 2's clock pin moved to the clock pad's net failed (-0.402 ns), as it should.
   * - ``top-layer``
     - pass
     - 15,627 routed nets on Metal1 to Metal5; 34 port pins above Metal5, all on bond pads (80 bond pads). Copies of the DEF with one net given a TopMetal1 segment, and with ``core_clk``'s pin moved off its bond pad, each failed with that one item.

Coverage exclusions
-------------------

In the sign-off coverage check the chip testbench reaches 99.23% of lines (1,685 of 1,698) and 98.27% of branches (854 of 869), against 90% for each, and the 15 branch items below are never reached (run chip_mutants_2). Each is excluded for the reason given until a test with the stimulus in the last column exists. The loop value ranges come from the lane front-end model run over every sample of the seven scene files of the testbench, with each lander's own set-up words.

.. list-table::
   :header-rows: 1

   * - item
     - reason
     - what a test needs
   * - ``rtl/chip/rrx_frame_unit.v:203``, ``write_drop``
     - Reachable but not driven. The output port empties a frame buffer far faster than a lane fills it, so at full load the writer never meets an unread word, and every run expects ``DROP_FULL`` to stay zero.
     - Hold the output-port soft reset (``CONTROL[5]``) while one lane completes a 2,048-byte frame and starts the next. The second frame is never sent and is counted in ``DROP_FULL`` with ``drop_full`` set, and the first one goes out after the release.
   * - ``rtl/chip/rrx_ring_node.v:53``, start bit in the guard window
     - Reachable but not driven. The ring master always leaves exactly 16 idle bits between packets, so no start bit arrives inside the guard window.
     - A ring master option that starts a packet after fewer idle bits (8, for example). That packet gets no reply and changes no register, the reply to the packet before it is intact, and the next packet that keeps 16 idle bits after the lost one is answered.
   * - ``rtl/chip/rrx_sample_fifo.v:114``, sample finds the FIFO full
     - Reachable but not driven. The read side takes one entry every two core cycles (58.75 M entries/s against 40 MS/s), so the FIFO fills only while ``core_clk`` is stopped or has a period above 12.5 ns. The only run that stops ``core_clk`` stops ``smp_clk`` with it.
     - Stop ``core_clk`` for about 1 us with ``smp_clk`` running, ``rst_n`` high and the sample path out of soft reset. ``fifo_overflow`` is set once the clock runs again, and the lanes' models skip the samples of the stop. A stop keeps both clocks at the periods that the sign-off bench check compares with the configuration.
   * - ``rtl/chip/rrx_sample_fifo.v:191``, ``:194`` and both arms of ``:195``, the ``RERUN`` state
     - Reachable but not driven. After a sample-path reset ends, the clear handshake stays in ``RELEASE`` for about three sample periods and two core cycles, and two ring writes are at least 64 ring cycles (6.4 us) apart. A second reset can therefore meet ``RELEASE`` only while ``smp_clk`` is stopped, and the testbench sets and clears every sample-path reset with ``smp_clk`` running.
     - Set ``CONTROL[4]`` with ``smp_clk`` running, stop ``smp_clk``, clear ``CONTROL[4]`` and set it again, then restart ``smp_clk`` and clear the bit. The handshake passes through ``RERUN`` back to ``REQUEST``, ``fifo_overflow`` stays clear and the lanes decode again.
   * - ``rtl/lane/rrx_costas.v:50``, both arms of the gain limiter
     - Unreachable by design. The interpolant of 8-bit line values stays between -320 and +320, which we found by evaluating the model's interpolator at every corner of the line range for all 32 values of mu. The error shifted by the largest gain of 15 therefore stays within 10,485,760 of zero, inside the 25-bit limit of 16,777,215.
     - None while the line is limited to 8 bits.
   * - ``rtl/lane/rrx_costas.v:67``, both arms of the integrator and offset limit
     - Reachable but not driven. Over the scenes the integrator stays between -1.04 M and +1.12 M and the offset sum between -5.24 M and +4.70 M, against a limit of 8.39 M either way. The integrator limit is a carrier error of 78 kHz, and the landers' Doppler offsets are at most 10 kHz.
     - Sessions whose nominal frequency lies 100 kHz above and below their lander's carrier. In the model these reach the lower and the upper limit within one 2.2 ms scene, and the saved word 9 is compared with the model's. A restored word 9 with the Costas integrator at either limit reaches the same arms.
   * - ``rtl/lane/rrx_gardner.v:367``, both arms of the integrator limit
     - Defensive. The limit equals an interval offset of 8,192 on the nominal 80,000, a symbol rate about 10% off, while the landers' symbol clocks are within 100 ppm. Over the scenes the integrator stays between -6,324 and +6,060, against -524,288 and +524,287.
     - Two sessions restored with ``NEW_SESSION`` clear from a word 9 whose Gardner field (bits 51:32) holds 524,287 in one and -524,288 in the other, with the saved loop state compared with the model's.
   * - ``rtl/lane/rrx_lane_context.v:59``, ``else`` arm of ``advance``, bank held
     - Unreachable by design. In the first cycle of a save the predicted bank is set to the next ``ctx_slot``, and since the sequencer steps ``ctx_slot`` by one every cycle from reset, the two stay equal for the rest of the save. The lane then either issues in that bank or has finished it, so ``advance`` is true whenever ``predicted_valid`` is set.
     - Only a lane-level bench that holds ``ctx_slot`` or steps it irregularly, which the lane ports section of the interface note rules out.
   * - ``rtl/lane/rrx_node_sync.v:160``, accumulator saturation
     - Unreachable from start values or from any state that a lane saved. The best metric grows by at most 14 a pass (two soft symbols at a distance of at most 7), so a window of at most 4,095 passes sums to 57,330 at most, under 65,535. The testbench's window of 256 gives at most 3,584.
     - A session restored with ``NEW_SESSION`` clear from a word 23 whose accumulator field (bits 39:24) holds 0xFFFF. The first pass with any growth saturates, and the slip and the saved word 23 match the decoder model, which limits the same way.

The line limits of the Gardner loop (``rrx_gardner.v:58`` and ``:59``) were on this list until the ``stall`` run got a slot whose samples are scaled by 2.5. At the normal signal level the filter output after the shift stays between -102 and +98, against -128 and +127.

Lane logic that never acts
--------------------------

Two of the items above are lane logic that no input can make act, and every coverage run of both levels lists them as unreached (``uncovered.txt`` of runs rrx_lane_signoff_2, brno_rrx_signoff_2 and chip_mutants_2):

- the Costas loop's first limiter (``rrx_costas.v:50``), which holds the shifted error to 25 bits. The error is an interpolant of 8-bit line values and stays within 320 of zero, so even the largest gain of 15 keeps it inside the limit.
- the arm of the save's bank prediction that keeps the predicted bank (``rrx_lane_context.v:59``). ``ctx_slot`` steps by one bank every cycle, so ``advance`` is true whenever the prediction is valid.

We keep both. The lane is signed off (run rrx_lane_signoff_2), its RTL is frozen, and its layout is placed three times in the chip, while neither piece changes anything at the lane's ports. Leaving them costs their area and nothing else.

Removing them would need:

- an RTL change with its reason in the commit message: ``shifted[24:0]`` in place of the limiter, and ``predicted + 1`` as the only arm of ``bank_ahead`` while the prediction is valid;
- a reason why the lane's ports are unchanged (the two arguments above), because sign-off compares the netlists only with the new RTL;
- the lane's flow again from synthesis to its views (GDS, LEF, Liberty), and a new lane sign-off with its own draw of mutants;
- the chip's flow again on the new views, and its sign-off.
