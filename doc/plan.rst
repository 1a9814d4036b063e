Brno-RRX plan
=============

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver. One wideband digitizer delivers 10-bit complex samples at 40 MS/s. Three receive lanes each demodulate and decode one lander's Proximity-1 session, and at every schedule-slot boundary each lane saves its session state to a banked context store and restores the next one, so up to 32 sessions share the lanes. Decoded frames leave on a 4-bit port. The core clock is 117.5 MHz (8.51 ns). The chip holds ten SRAMs and an 80-pad ring with seal ring and fill, in IHP SG13G2.

This document is the specification. The ports, registers and protocols seen from outside are in the interface note, and the review of this plan is in the design review note.

Levels
------

We harden the lane once and place it three times. The chip level holds everything else.

.. list-table::
   :header-rows: 1

   * - level
     - contents
   * - ``brno_rrx``
     - pad ring, sample interface, context store, swap sequencer, frame units, output port, ring and registers, the lane instances
   * - ``rrx_lane``
     - one receive lane with its traceback SRAM

The lane count is the parameter ``LANES`` of ``brno_rrx_core`` (2 to 4). The lane itself has no parameter that the chip overrides. The SRAM count is 4 + 2 x ``LANES``, ten at three lanes. ``LANES`` is the count whose chip-wide total of logic cells at the first synthesis, with buffers and ties counted apart, is nearest 31,000. That gave three lanes (35,663 cells, against 25,282 at two), as the first synthesis record shows. At two or four lanes the floorplan, spine and die would be redone before the flow went past placement.

Data flow
---------

Samples are captured at the pads on ``smp_clk`` (I on the rising edge, Q on the falling edge), cross into ``clk_core`` through an 8-entry asynchronous FIFO and are broadcast to every lane. Each lane mixes its lander down with its NCO, filters and decimates, recovers symbol timing and carrier phase, and decodes the convolutional code. Decoded bits go to the lane's frame unit, which finds the marker, checks the CRC and writes the frame into the lane's 512x32 buffer. The output port sends complete frames in bursts, round robin across lanes.

At a slot boundary the swap sequencer freezes the lanes, saves each lane's loop state to the context store, waits until every save is written, restores the next sessions and releases the lanes. The host reaches the registers and the context store over the configuration ring.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - drives
   * - ``clk_core``
     - pad ``core_clk``
     - 8.51 ns
     - 50 ns
     - every lane, bank and control register
   * - ``clk_half``
     - divider on ``clk_core``
     - 17.02 ns
     - replaced by ``clk_core``
     - output port boundary registers
   * - ``clk_out``
     - port ``out_clk``
     - 17.02 ns
     - replaced by ``clk_core``
     - the host's capture of the output port
   * - ``clk_sample``
     - pad ``smp_clk``
     - 25 ns
     - replaced by ``clk_core``
     - DDR capture and FIFO write side
   * - ``clk_ring``
     - pad ``ring_clk``
     - 100 ns
     - replaced by ``clk_core``
     - ring node

``clk_core``, ``clk_sample`` and ``clk_ring`` are asynchronous to each other. ``clk_half`` and ``clk_out`` are timed synchronously with ``clk_core``. In ``shift`` the test clock muxes put every register on ``clk_core`` and the mode is timed at 20 MHz.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - where
   * - traceback
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784.5 x 118.8 um)
     - one per lane
     - inside ``rrx_lane``
   * - context banks
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - chip
   * - frame buffers
     - RM_IHPSG13_1P_512x32_c2_bm_bist (416.6 x 191.3 um)
     - one per lane
     - chip

Every SRAM sits behind a wrapper with its BIST inputs tied off and A_DLY tied high. Read data is registered beside the macro, because the output pins carry 0.064 pF at most and the slow-corner access time is 5.3 ns. A request therefore reaches ``read_data`` two clock edges after it is presented.

Main sizes
----------

Core and die
~~~~~~~~~~~~

Utilization is the chip-wide figure: every standard cell of both levels (each lane counted) and every SRAM, over the chip's core area. The ten SRAMs take 7 x 93,181 + 3 x 79,696 = 891,000 um2. At about 26 um2 a cell, 31,000 cells add about 806,000 um2. At 52% the core is (891,000 + 806,000) / 0.52 = 3.26 mm2, about 1.81 mm on a side. Each side of the die adds a 30 um core ring, the 180 um I/O cell and 140 um for the bond pad and the seal-ring offset, so the die is about 1.81 + 2 x 0.35 = 2.51 mm. The corner cells take 180 um of each edge, so 20 pads share about 2.51 - 2 x 0.32 = 1.87 mm at about 93.5 um pitch. These figures are recomputed from the first synthesis in the chip floorplan section, and the starting utilization is measured by our own check.

Spine
~~~~~

Each lane has a 78-bit request bus and a 64-bit read bus, about 430 wires for three lanes. Metal2 and Metal4 at 0.48 um pitch give 2 / 0.48 = 4.2 tracks per um across the channel, and with half of them usable 2.1, so the spine needs about 430 / 2.1 = 205 um. We plan 200 um plus the margin that the first global route shows.

Context read
~~~~~~~~~~~~

A context read takes six cycles from the lane's request register to the restore data registered in the lane, from the farthest bank, without contention and with no multicycle exception. Each long wire gets a cycle of its own, so the 1.2 mm run from lane 0 to bank 3 is crossed once outbound (edge 1 to 2) and once inbound (edge 4 to 5).

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - location
   * - 0
     - ``ctx_req``, ``ctx_word``, ``ctx_wdata``
     - lane output
   * - 1
     - lane request stage
     - chip, at the lane's port corner
   * - 2
     - bank request stage driving the SRAM pins
     - beside the bank's pin edge
   * - 3
     - SRAM captures the address
     - bank
   * - 4
     - bank read register (the SRAM's 5.3 ns access fills this cycle)
     - beside the bank
   * - 5
     - lane read stage after the bank select
     - chip, at the lane's port corner
   * - 6
     - ``ctx_rdata`` registered
     - lane input

Swap
~~~~

During a swap, lane ``L`` may use bank (t + L) mod 4 in cycle t, so saves and restores never meet on a bank, and with three lanes the fourth phase serves the host. A save writes 24 loop-state words in 24 cycles, and a restore reads 32 words in 32 cycles. From the last lane's freeze we expect 1 cycle to start, 24 for its saves, 3 for the last write to reach its SRAM, 32 for the restores and 6 for the last read, about 66 cycles. The swap section counts the sequencer exactly at 72 cycles (613 ns) against the limit of 117 cycles (1 us), and the workload run of the testbench measures 72.

Resets and test
---------------

Each clock domain has its own reset synchronizer on ``rst_n`` (asynchronous assert, synchronous release), and each lane has one more beside its port corner. Soft resets in ``CONTROL`` reset one lane, the sample path or the output port alone. The interface note lists what each reset does and what the rest of the chip sees.

Clock gates are latch-based (sg13g2_slgcp_1) behind a wrapper, with ``scan_en`` as their test enable, one for each enable group of 16 or more registers. Scan is full. Each lane has two internal chains, and chip chain ``k`` runs from ``scan_in[k]`` through half of the chip-level registers and chain ``k`` of every lane to ``scan_out[k]``. A chip-level flop stands between consecutive lanes in each chain and ahead of each ``scan_out`` pad, because two lanes' port budgets together leave less than a cycle. ``scan_mode`` holds the clock muxes and the reset bypasses, and ``scan_en`` selects shift. No chain ends on a synchronizer's first stage.

Power
-----

Signals use Metal1 to Metal5. TopMetal1 and TopMetal2 carry the grid, with Metal5 straps and TopMetal1 over every SRAM strip to reach its Metal4 supply pins. The lane's grid ends at TopMetal1 pins, and the chip joins it from TopMetal2. Core supply enters from the west, north and east edges. The static IR-drop limit of 3% per rail is shared out as 1.5% for the chip level and 1.5% inside a lane, because the drops of the two levels add.

RTL freeze
----------

The RTL of both levels is frozen at commit df4a311, after the lane's sign-off runs and the chip's placement, clock-tree and global-route runs had called for their last changes (a reset synchronizer and release flop per lane at its port corner, and a phase copy in every bank). From freeze on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message. The chip's outline at the 52% starting utilization is 1,839.84 x 1,837.08 um of core in a 2,541 um die (run brno_rrx_outline).

Units
-----

.. include:: plan/lane_frontend.rst
.. include:: plan/viterbi.rst
.. include:: plan/swap.rst
.. include:: plan/datapath.rst
.. include:: plan/control.rst
.. include:: plan/own_checks.rst

Floorplan
---------

.. include:: plan/lane_floorplan.rst
.. include:: plan/chip_floorplan.rst
