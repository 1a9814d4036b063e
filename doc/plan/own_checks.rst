Own checks
==========

Five targets of the specification are not measured by ``signoff``, so short scripts of our own cover them. Each one is a make target in ``mk/checks.mk``, writes its scratch files to ``build/checks/``, and fails when it cannot run: a missing file or tool, a line that it cannot parse, a compile error or a time-out fails the target, and nothing is skipped silently. ``make own-checks`` runs all five.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it measures
     - passes when
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.sh``
     - a four-state Icarus simulation of ``brno_rrx`` (RTL with the kit's cell, pad and SRAM models) and of ``rrx_lane`` alone, with every register starting unknown
     - from eight ``ring_clk`` cycles after the release of ``rst_n`` for 20 us, ``out_clk``, ``out_valid``, ``out_data``, ``ring_dout``, ``status[4:0]`` and ``scan_out`` are 0 or 1 at every clock edge, and the lane's ``frozen``, ``ctx_req``, ``ctx_we``, ``ctx_done``, ``bit_valid``, ``bit_end`` and ``scan_out`` are 0 or 1 from ten cycles after its reset
   * - ``context-read``
     - ``scripts/context_read.sh``
     - the chip RTL restores three preloaded sessions after a ring write of ``SCHEDULE`` and a strobe; each of the 96 reads is timed from the edge that registers ``ctx_req`` in the lane to the edge at which the lane loads ``ctx_rdata``
     - every read takes exactly six ``clk_core`` edges, every lane reads each bank eight times, the data is the stored word and the lane loads it, and no ``set_multicycle_path`` appears in ``constraints/``
   * - ``chip-utilization``
     - ``scripts/chip_utilization.py`` (``openroad -python``)
     - the plan's chip-wide starting utilization from the floorplan databases ``build/brno_rrx/2_floorplan.odb`` and ``build/rrx_lane/2_floorplan.odb``, which hold the synthesized cells with their scan flops swapped in: chip-level standard cells, each lane's standard cells, and every SRAM of both levels, over the chip's core area
     - 50% to 54%
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - a pattern shifted through both chains of the placed lane netlist, then of the placed chip netlist with each lane as its netlist, with ``scan_mode`` and ``scan_en`` high at 20 MHz
     - 256 pseudo-random bits come out of each chain intact after exactly the number of shift cycles that the traced chain gives
   * - ``flat-timing``
     - ``scripts/flat_timing.sh`` and ``flat_timing.tcl`` (``sta``)
     - setup and hold of the chip's final netlist with every lane instance linked as the lane's final netlist and annotated with the lane's SPEF, per mode and corner
     - no negative setup or hold slack in ``func`` or ``shift`` at the slow, typical and fast corners, and no driver without parasitics

Pass rules
----------

The utilization band is the specification's 52% starting utilization with two points either side, read where both levels enter placement. Two points of a 1.8 mm core are about 64,000 um2 of cells, roughly what timing repair adds to one level, so placement and later stages are not held to it. A figure outside the band means that the floorplan's core no longer fits the design, and the core size in the chip floorplan section has to be derived again. Fillers and decaps are listed and not counted, and any macro that is neither an SRAM nor a lane fails the script.

The context read is measured on the RTL with zero-delay cells, so it checks the pipeline depth of every lane and bank pair. That the depth is met at 8.51 ns without a multicycle path is for sign-off timing, and the script only holds the constraints free of such an exception. Any ``set_multicycle_path`` in ``constraints/`` fails it, because a wildcard or a clock-wide exception can reach the read path without naming it.

The scan check traces each chain in the netlist from ``scan_in[k]`` through buffers, lanes and pads to ``scan_out[k]``, and follows each flop's clock back to its port to find its edge. Falling-edge flops lead the chip's chains, and the bit that a falling-edge flop passes to a rising-edge one moves in the same cycle, so a chip chain shifts in one cycle fewer than it has flops. Every scan flop of the netlist must sit on exactly one chain. The cell models are the kit's, compiled with 100 ps on every register output (a copy made in ``build/checks/scan_shift/``), so that a clock tree or clock gate in a zero-delay netlist cannot let a bit pass two flops on one edge.

Flat timing reads each level's sign-off out folder (``layout/final.v`` and ``parasitics/CORNER.spef``). Each mode and corner runs in a session of its own, with the kit's cell, pad and SRAM libraries of that corner (the SRAMs' fast corner is characterised at -55 C).

Results
-------

Run on the placed lane (``rrx_lane`` through routing) and the chip through placement.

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
     - fail
     - 56.80%: chip-level cells 291,576 um2, three lanes 643,642 um2, ten SRAMs 891,424 um2, core 3,215,636 um2
   * - ``scan-shift``
     - pass
     - lane chains 969 and 969 flops in 969 cycles; chip chains 4,340 and 4,339 flops in 4,339 and 4,338 cycles
   * - ``flat-timing``
     - fail
     - the chip has no final netlist or SPEF yet
