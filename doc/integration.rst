Integration notes
=================

These notes are for the board and system teams that use Brno-RRX as the baseband chip of the relay transceiver. The ports, registers and protocols are specified in the interface note, and the design in the plan.

Board
-----

- The south edge keeps the previous single-lander part's pinout: ``smp_data[9:5]``, ``smp_clk``, ``smp_data[4:0]``, an IOVDD and IOVSS pair, ``out_clk``, ``out_valid``, ``out_data[3:0]`` and IOVSS, from west to east. The digitizer and host routing of that part carry over.
- ``core_clk`` (117.5 MHz, 20 MHz for scan shift), ``rst_n``, ``slot_strobe`` and the ring pins are on the west edge, ``status[4:0]`` on the north edge and the scan pins on the east edge. The pad table ``pads/brno_rrx_pads.tsv`` gives every pad's position.
- Core supply enters on 12 VDD and 12 VSS pads on the west, north and east edges. The I/O ring has 11 IOVDD and 11 IOVSS pads.
- The output pads are 30 mA drivers, sized for the 10 pF board load of the host port. The status, ring and scan outputs are 16 mA drivers.
- ``scan_mode`` and ``scan_en`` must be tied low on the board in normal use.

Bring-up
--------

We expect the host to bring the chip up in this order.

1. Hold ``rst_n`` low while the clocks start, and keep ``ring_din`` idle across its release.
2. Read ``ID`` over the ring (part 2) and check 0x52525801.
3. For each session, write its set-up words 0 to 7 through ``CTX_ADDR``, ``CTX_DATA_LO``, ``CTX_DATA_HI`` and ``CTX_CMD``, and set its bit in ``NEW_SESSION``. Word 7 holds the decoder's node-synchronization window and threshold, and an all-zero word 7 turns node synchronization off.
4. Write ``SCHEDULE`` for the first slot and raise ``slot_strobe``. The lanes stay frozen, with ``status[2:0]`` high, until this first swap restores them.
5. Before every later strobe, write the next slot's ``SCHEDULE``. A schedule is taken at the strobe.

Frames arrive on the output port as bursts of at most 64 words, each with a descriptor naming the lane and session. The host reassembles each frame from its lane's bursts in order and discards a burst that ends early, which only an output-port soft reset causes.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - interface
     - timing
   * - sample bus
     - ``smp_data`` valid from 4 ns after each ``smp_clk`` edge until 1 ns after the next, both edges
   * - output port
     - ``out_data`` and ``out_valid`` launched on the falling edge of ``out_clk``; the host has 3 ns of setup and 1.5 ns of hold at the rising edge, into 10 pF
   * - ring
     - system-synchronous to ``ring_clk`` (10 MHz): inputs arrive at most 12 ns after the edge and are held 2 ns; ``ring_dout`` valid within 12 ns and held 2 ns
   * - ``slot_strobe``, ``rst_n``
     - asynchronous; ``slot_strobe`` is synchronized in ``clk_core``
   * - ``status[4:0]``
     - registered in ``clk_core``

Views
-----

The lane is delivered to the chip level as its LEF abstract, a Liberty model for each corner (each written in a session of its own, so that the fast view keeps its own clock-to-output), its netlist and its GDS, all built by ``make lane-views`` into ``build/rrx_lane/``. The chip's own views follow its routing, which is not finished.
