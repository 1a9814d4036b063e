Data path outside the lanes
===========================

The chip-level data path carries samples from the south sample pads to the lanes and decoded frames from the lanes to the output pads. It has four parts, each placed in the south strip at its own pads or buffer:

- DDR capture at the sample pads on a local ``smp_clk`` tree (``rrx_sample_capture``).
- An 8 x 20 asynchronous FIFO into ``clk_core`` that broadcasts one sample at a time to every lane (``rrx_sample_fifo``).
- One frame unit per lane with its 512x32 frame buffer (``rrx_frame_unit``).
- The output port with the ``clk_half`` divider, the burst arbiter and the boundary registers (``rrx_output_port``).

Everything except the capture flops and the FIFO write side runs on ``clk_core``. The chip top instantiates these modules and wires them to the pads, the lanes and the register file. Port lists are at the end of this note. The behaviour is modelled bit for bit by the frame and output-port models (``model/frame.py`` and ``model/output_port.py``), which the unit testbench compares against.

Sample capture
--------------

I is captured at the rising edge of ``smp_clk`` and Q at the falling edge, each in ten flops next to the pads. At the following rising edge the pair is written into the FIFO, so the Q flops have half a sample period (12.5 ns) to the FIFO entry. A pair valid flag, cleared by the sample-domain reset and by the FIFO's write-side clear, suppresses the first write after either, because the I flops then do not yet hold a sample of the pair.

DDR hold window
~~~~~~~~~~~~~~~

``smp_data`` is valid from 4 ns after one ``smp_clk`` edge to 1 ns after the next, and the next edge is the one that captures it. At 40 MHz the edges are 12.5 ns apart, so a capture flop sees 8.5 ns of setup window and 1.0 ns of hold window at the pins. The input pad delays differ with the transition, and the clock itself enters through a pad of the same kind. At the slow corner we use:

.. list-table::
   :header-rows: 1

   * - item
     - I (rising capture)
     - Q (falling capture)
   * - ``smp_clk`` pad delay of the capture edge
     - 0.13 ns
     - 0.75 ns
   * - earliest data change at the pin after the edge
     - 1.00 ns
     - 1.00 ns
   * - fastest data pad delay (rising data)
     - 0.13 ns
     - 0.13 ns
   * - hold uncertainty and flop hold time
     - 0.10 ns
     - 0.10 ns
   * - hold margin left for the clock tree, no added delay
     - 0.90 ns
     - 0.28 ns
   * - hold margin with 0.5 ns added on ``smp_data``
     - 1.40 ns
     - 0.78 ns
   * - latest data at the flop (4.0 + 0.75 falling pad + 0.5)
     - 5.25 ns
     - 5.25 ns
   * - setup slack before the tree (12.5 + clock pad - 5.25 - 0.1 setup - 0.25)
     - 7.03 ns
     - 7.65 ns

One buffer level in the local tree costs 0.4 to 0.6 ns, so Q fails hold without the added delay and passes with 0.18 to 0.38 ns to spare once 0.5 ns is placed on each ``smp_data`` input ahead of its capture flop. Setup keeps more than 7 ns. The constraints model the bus with an input delay of 4.0 ns (max) and 1.0 ns (min) against both edges of ``clk_sample``. The fast corner shrinks both pad delays and their difference, and it is left to sign-off hold at both corners.

Sample FIFO
-----------

The FIFO holds 8 entries of 20 bits (I in [19:10], Q in [9:0]) in flops on the write clock. Each entry is clocked through its own clock gate, enabled when that entry is written. The write and read pointers are 4-bit binary counters with a Gray copy in a register. Each Gray pointer crosses to the other side through a two-stage synchronizer per bit (``rrx_sync``).

- Empty (read side): the read Gray pointer equals the synchronized write Gray pointer.
- Full (write side): the write Gray pointer equals the synchronized read Gray pointer with its two upper bits inverted.
- The read side takes an entry when the FIFO is not empty and it did not take one in the previous cycle, so ``smp_valid`` pulses are at least two cycles apart. It never stalls, because the lanes always accept.
- A sample that finds the FIFO full is dropped. The write side toggles a flag, which is synchronized into ``clk_core`` and turned into a one-cycle ``fifo_overflow`` pulse for ``FLAGS``.

The read side can take 58.75 Msample/s against 40 Msample/s written. A written entry is seen by the read side within four core cycles (34 ns), and the write side sees a read within three sample periods, so the write side never sees more than five entries in use, and the FIFO overflows only while its read side is held in reset.

``smp_valid``, ``smp_i`` and ``smp_q`` come from registers and are broadcast to every lane. The read mux takes the entry flops across the crossing without a synchronizer, which is safe because an entry is read only after its write pointer has passed two synchronizer stages, so it has been stable for at least two core cycles. The clock-domain crossing check must accept these 160 paths as data qualified by the Gray pointer.

Sample-path soft reset
~~~~~~~~~~~~~~~~~~~~~~

The sample-path soft reset (``CONTROL[4]``) must clear both pointers without ever letting one side see a pointer of the other from before the clear. Neither side may act on a pointer of the other while it changes in more than one bit, because the bits' synchronizers resolve independently. The read side owns a four-state handshake in ``clk_core``, with the request in a flop of its own so that the synchronizer sees no decode glitch:

.. list-table::
   :header-rows: 1

   * - state
     - read side
     - request to the write side
     - leaves when
   * - ``IDLE``
     - runs, unless ``soft_reset`` is high
     - low
     - ``soft_reset`` is high: to ``REQUEST``
   * - ``REQUEST``
     - held clear
     - high
     - acknowledge high and ``soft_reset`` low: to ``RELEASE``
   * - ``RELEASE``
     - runs, unless ``soft_reset`` is high
     - low
     - acknowledge low: to ``IDLE``, or ``soft_reset`` high: to ``RERUN``
   * - ``RERUN``
     - held clear
     - low
     - acknowledge low: to ``REQUEST``

While the read side is held clear it keeps its pointer, ignores the synchronized write pointer and issues nothing. ``smp_valid`` comes from a register, so it can still be high in the cycle in which ``soft_reset`` rises, for a sample read before it. The request reaches the write side through its own two-stage synchronizer. There the write side stops writing, zeroes its pointer and clears the capture's pair valid flag. One sample period after its pointer is zero it raises the acknowledge, which returns through another two-stage synchronizer. By then every bit of the synchronized write pointer in ``clk_core`` is settled at zero. The read side zeroes its own pointer when the acknowledge arrives in ``REQUEST``, at the latest in the cycle in which it drops the request, and leaves ``REQUEST`` with both pointers at zero. It runs again before the write side. The write side stays clear after the falling request has passed its synchronizer until every bit of its synchronized read pointer reads zero, and only then drops the acknowledge and starts writing. Because the read pointer only falls to zero, no mix of old and new bits reads zero early. A transfer in the first cycle after the reset is therefore accepted, and no entry written before the reset is ever read.

``RERUN`` covers a second soft reset that comes before the acknowledge of the first has fallen: the new request is raised only once the write side has left the clear, so it cannot be missed. The read side keeps its pointer in ``RERUN`` as well, because the write side may already be comparing it. The core-domain reset leaves the handshake in ``REQUEST``, and the sample-domain reset holds the write side clear until that handshake ends, so the pointers are also rejoined after a chip reset, whichever domain is released first, and no sample is written before. While ``smp_clk`` is stopped the handshake cannot finish and the read side stays clear, which delivers nothing, as no samples arrive.

Samples reach the FIFO again about three sample periods after the read side leaves ``REQUEST``. Samples written between the rise of ``soft_reset`` and the write side's clear are discarded without setting ``fifo_overflow``.

Frame unit
----------

Each lane has one frame unit, which owns one ``rrx_sram_512x32`` frame buffer. It takes the lane's decoded bits (``bit_valid`` with ``bit_data``, at least four cycles apart), searches for the attached sync marker, stores the transfer frame in the buffer, checks its CRC-32 and queues it for the output port. All of its state is in ``clk_core``.

Bit pipeline
~~~~~~~~~~~~

Every bit goes into a 32-bit shift register of the last 32 bits received. In the cycle after a bit (``bit_seen``), the unit acts on that bit with registered values only: the marker check, the length field, the word write and the end of the frame. Because bits are at least four cycles apart, every action of one bit is done before the next bit arrives.

Marker search
~~~~~~~~~~~~~

In search the unit counts the bits received since search began, saturating at 24, and checks the window of the last 24 bits only once the count has reached 24. So a marker is never found across the end of the previous frame's CRC. The check counts the bit errors of the window against 0xFAF320 (one 24-bit population count).

- True marker: at most ``tolerance`` errors.
- Complement 0x050CDF: at least ``24 - tolerance`` errors.

With a tolerance of 0 to 3 the two cannot both hold, and the true marker is checked first. A complement hit raises ``pol_flip`` for one cycle, and the frame continues as for a true hit, with the lane inverting every bit from the next one on.

``pol_flip`` timing: the last marker bit arrives in cycle ``t``, the count is checked in ``t + 1`` and ``pol_flip`` is high in ``t + 2``. The lane inverts every bit that leaves after ``t + 3``, and the next bit cannot arrive before ``t + 4``, so the first header bit is already inverted. The population count and its compare must therefore stay in one cycle, and they drive only two flops: ``pol_flip`` and a hit register. The frame state (CRC preset, counters) follows the hit register at the end of ``t + 2``, which keeps the wide fanout out of the population-count cycle.

Frame reception
~~~~~~~~~~~~~~~

After a hit the CRC register is cleared and every following bit counts as a frame bit. Bits are counted per byte. When the fourth byte is complete, the 11 low bits of the shift register are header bits 21 to 31, the frame length field, and the frame length is the field plus one.

- A field under 5 (a frame under 6 bytes) cannot be a transfer frame. The unit frees the frame's words, pulses ``frame_bad``, and returns to search from the next bit.
- Every fourth byte, and the frame's last byte, completes a word. The word is the shift register shifted left by whole bytes so that the word's first byte is in bits [31:24], with the unused bytes zero, and it is written at the write pointer.
- After the last frame byte the next 32 bits are the received CRC. They go through the CRC register as well, so a correct frame leaves it at zero.

The CRC register takes one bit a cycle, MSB first, with the polynomial 0x00A00805, preset to zero and without a final inversion.

In the cycle after the last CRC bit the frame is complete. It is pushed into the frame queue with its session and ``crc_ok`` (CRC register zero), and ``frame_ok`` or ``frame_bad`` pulses for one cycle. Search starts again with the window count at zero.

Frame buffer and queue
~~~~~~~~~~~~~~~~~~~~~~

The buffer is a circular store of 512 words. The write pointer, the frame start pointer and the read pointer are 10 bits wide, so the words in use are the write pointer minus the read pointer, 0 to 512, and the buffer is full when the two pointers differ only in their top bit. A frame's words are contiguous, so the queue needs no address, and its length is in its own first word (header bits 21 to 31 are word bits [10:0]), so the queue needs no length either. Each of the eight queue entries holds the session (5 bits) and ``crc_ok``.

The buffer has one port. Reads (a word for the output port, or the head fetch below) take it first, and a pending word write goes in the first cycle without a read. Port reads are 16 cycles apart, a head fetch comes at least 15 cycles after the last port read of the frame before and at least 16 cycles before the first of its own, so reads never come in successive cycles. A word therefore waits at most one cycle and is written two or three cycles after its last bit, before the next bit can change the shift register.

Drop rules
~~~~~~~~~~

- A word that finds 512 words in use would overwrite an unread word. The whole frame is dropped: the write pointer returns to the frame start, ``drop_full`` pulses, and the unit still counts the frame's remaining bytes and its CRC without writing, then searches again.
- A frame that completes while the queue holds eight frames is dropped in the same way at its completion.
- A frame cut by ``bit_end`` (header, data or CRC not finished) is dropped with ``drop_slot``. A frame that was already being skipped after ``drop_full`` is not counted again.

The words in use are checked when the word is written, so whether a frame fits depends on how far the output port has read at that moment.

Session number
~~~~~~~~~~~~~~

Frames carry the session register. It is loaded from the ``session`` input at every ``bit_end``. From reset, and from the lane's soft reset, until the first ``bit_end`` the register follows the input in every cycle, because the first restore of a lane has no old session to flush and so no ``bit_end``. The register is used when a frame is pushed, and only frames whose bits all came after the last ``bit_end`` complete, so a frame always carries the session of its bits, provided ``bit_end`` comes after the lane's session number has been set for the new slot.

Read side
~~~~~~~~~

The read side holds the queue's read index, the read pointer, the head frame's length field, the words left of the head frame and an ``in_flight`` flag. When the queue is not empty and no head is loaded, the unit fetches the head frame's first word at the read pointer without advancing it. Two edges later it takes the length field from ``read_data[10:0]`` and loads the words left (length field divided by four, plus one), and ``frame_ready`` is high from the next cycle on. The descriptor fields are formed from the head entry, the length register and the words-left counter:

- ``head_first`` is the inverse of ``in_flight``.
- ``head_last`` is high when 64 or fewer words are left.
- ``head_words`` (words in the burst minus one) is 63, or the words left minus one in the last burst.
- ``head_length`` is the length field plus one.

A ``read_request`` reads the word at the read pointer, whose data appears on ``read_data`` two edges later and stays there until the next read. Each request advances the read pointer, which frees the word, counts down the words left and sets ``in_flight``. The request that takes the last word pops the queue and unloads the head. The output port stages that word's nibbles from ``read_data`` for 15 more cycles, so the next head fetch waits until 15 cycles after that request.

Timing from the last CRC bit in cycle ``t``, with no head loaded: the frame is pushed at the end of ``t + 1``, fetched in ``t + 2``, and ``frame_ready`` is high from ``t + 5`` on. After a frame's last word is requested in cycle ``e``, the next frame is fetched in ``e + 15`` at the earliest and is ready from ``e + 18``.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - frame unit
   * - core reset
     - everything: pointers, queue and counters zero, search
   * - lane soft reset (``write_reset``, held)
     - write side: back to search with the window count at zero, the write pointer returned to the frame start, a pending word write cancelled, the session register following its input. No counter pulses. Complete frames and the read side are untouched
   * - output-port soft reset (``read_reset``, held)
     - read side: a head frame that is in flight is abandoned, so the read pointer advances by its words left and the queue pops. Requests are ignored. Complete frames that have not started are kept
   * - ``bit_end``
     - an incomplete frame is dropped with ``drop_slot``, the unit returns to search with the window count at zero, and the session register loads

The soft resets act as synchronous clears on the state they own, so neither side's pointer is ever set by the other side's reset. ``pol_flip`` is only raised by a hit in search, which a soft reset or ``bit_end`` cannot produce in the same cycle.

Output port
-----------

Clocks
~~~~~~

A toggle flop on ``clk_core`` divides by two. Its output feeds ``rrx_clock_mux``, which selects ``clk_core`` when ``scan_mode`` is high. The generated clock ``clk_half`` (divide by 2 of ``clk_core``) is defined on the mux output pin (instance ``clock_divider/clock_select/cell``, pin ``X``), not on the flop. ``out_clk`` is ``clk_half`` itself, sent to its pad, and ``clk_out`` is defined on that port. The divider is reset only by the core reset, so ``out_clk`` keeps running through the output-port soft reset.

The toggle flop's value (``half_phase``) also paces the engine. In a cycle with ``half_phase`` low, ``clk_half`` is low and rises at the end of the cycle. The engine updates its staging registers (``stage_valid``, ``stage_data``) only at the end of such cycles, and the boundary registers ``out_valid`` and ``out_data`` take them at the next falling edge of ``clk_half``, one core cycle later. The host samples at the rising edge of ``out_clk``, half a ``clk_half`` period (8.51 ns) after the launch, so with similar output pads for clock and data the 3 ns setup and 1.5 ns hold are met with several nanoseconds to spare. The path from the staging registers to the boundary registers is a full core cycle for setup. For hold the boundary registers' clock arrives one divider and mux delay after ``clk_core``, which hold fixing covers with a few buffers on five nets.

Burst engine
~~~~~~~~~~~~

Every nibble slot is one ``clk_half`` period (17.02 ns). A burst is the descriptor word and then 1 to 64 data words, eight nibbles each, bits [31:28] first. The engine has three states.

.. list-table::
   :header-rows: 1

   * - state
     - in each slot
   * - ``IDLE``
     - stages ``out_valid`` low. If a lane has ``frame_ready``, the arbiter grants it and the engine goes to ``DESCRIPTOR``
   * - ``DESCRIPTOR``
     - stages descriptor nibbles 0 to 7 from the granted lane's head fields, loading the burst's word count at nibble 0
   * - ``DATA``
     - stages nibble ``n`` of the granted lane's ``read_data``. After the last nibble of the last word, back to ``IDLE``

The read request for each data word is issued in the core cycle in which the last nibble of the descriptor or of the previous word is staged. Its data is on ``read_data`` two edges later, in time for the next slot, and the wrapper's read register holds it through the word, so the port keeps no copy. The head fields that the descriptor uses do not change until that first request. Reads come at most once in 16 core cycles and never in two successive cycles.

Every burst is followed by one ``IDLE`` slot, the inter-burst gap, in which the next grant is made. Back to back, a burst of ``n`` words takes ``8 (n + 1) + 1`` slots.

Arbiter
~~~~~~~

The arbiter keeps the last lane granted and grants the first ready lane after it in the order 0, 1, 2, 0. It is reset to lane 2, so the first grant after a reset goes to the lowest ready lane. One grant is one burst, and a lane's frame stays at the head of its queue until its last burst, so frames of one lane never interleave. A lane whose frame completes is seen by the arbiter from five cycles after its last CRC bit, and the next grant is made at the first ``IDLE`` slot that follows.

Output-port soft reset
~~~~~~~~~~~~~~~~~~~~~~

While ``CONTROL[5]`` is high the engine is held in ``IDLE`` with its read requests clear, and the arbiter returns to lane 2. The staging ``out_valid`` is cleared at the next rising edge of ``clk_half``, because the staging registers change only there, so ``out_valid`` falls at most 3 core cycles after the reset rises and a burst in progress is cut. Each frame unit abandons its head frame if a word of it has been read, so a frame whose descriptor went out without a word is sent again whole. A frame that is ready in the first cycle after the reset is granted at the first ``IDLE`` slot.

Frame-buffer margin at full load
--------------------------------

The worst case is three lanes finishing 2,048-byte frames in the same cycle, each filling its buffer (512 words), with the next frame following at once. A lane can write the next frame's first word only once the port has read one word of the full buffer.

- The last lane in the round waits for two bursts of 64 words: ``2 (8 x 65 + 1) = 1,042`` slots, and then its own descriptor, 8 slots. Its first word is read 1,050 slots after the first grant, which comes at most 1 cycle after ``frame_ready``, itself 5 cycles after the last CRC bit. That is ``1,050 x 17.02 ns + 6 x 8.51 ns = 17.92 us``.
- The next frame's first word is complete 56 bits after the last CRC bit (24 marker bits and 32 frame bits), 27.34 us at an even 2,048 kb/s.
- If the decoder delivers bits in blocks of at most 16 bits (7.81 us of bits each), the last CRC bit can be the first of its block and the 56th bit after it the 9th of the third block after that, so the word completes at least ``3 x 7.81 = 23.44 us`` later.

.. list-table::
   :header-rows: 1

   * - delivery
     - first word written after
     - first word freed after
     - margin
   * - even
     - 27.34 us
     - 17.92 us
     - 9.42 us
   * - blocks of 16 bits
     - 23.44 us
     - 17.92 us
     - 5.52 us

After that the lane gets 64 words every ``3 x 521`` slots (26.6 us) and writes one word every 15.6 us, so its margin only grows. A whole 2,048-byte frame takes 8 bursts, 70.9 us on the port, against 8.03 ms to receive the next one.

Size and timing
---------------

Yosys 0.69 with the slow-corner library (1.08 V, 125 C), before scan insertion, gives these counts. The frame unit includes its SRAM wrapper (33 flops) and counts the macro as one cell.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - cells
     - flops
     - clock gates
     - cell area (um2)
   * - ``rrx_sample_capture``
     - 1
     - 32
     - 21
     - 0
     - 1,089
   * - ``rrx_sample_fifo``
     - 1
     - 515
     - 226
     - 9
     - 14,066
   * - ``rrx_frame_unit``
     - 3
     - 1,197
     - 265
     - 2
     - 22,822
   * - ``rrx_output_port``
     - 1
     - 322
     - 30
     - 0
     - 4,352
   * - total
     -
     - 4,460
     - 1,072
     - 15
     - 87,973

This is about half as much again as the plan's estimate of 3,000 cells. The flops alone come to 1,072: the 160 FIFO entry flops, and in each frame unit the 32-bit shift register, the CRC register, the wrapper's read register and the 48 flops of the frame queue. The queue keeps no frame length, because the length is read back from the frame's first word, which saved about 100 cells per frame unit.

OpenSTA on these netlists, with ideal clocks, no wires, 250 ps setup uncertainty and a 5% late derate, leaves 1.10 ns of setup slack in the frame unit, on the wrapper's read register behind the macro's 6.71 ns clock-to-output. The longest path between our own flops is the population count and marker compare, 4.2 ns to ``pol_flip`` and the hit register. The output port has 4.4 ns of slack. Scan flops and routing will take part of this.

Module ports
------------

All core-domain resets are the chip's synchronized ``rst_n`` in that domain. Soft resets are the ``CONTROL`` bits, registered in ``clk_core``.

.. list-table:: ``rrx_sample_capture``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - ``smp_clk`` from its pad through the local tree (the test clock in ``shift``)
   * - ``rst_n``
     - in
     - sample-domain reset, released synchronously to ``clk``
   * - ``smp_data[9:0]``
     - in
     - from the pads
   * - ``clear``
     - in
     - the FIFO's ``write_clear``
   * - ``sample_valid``
     - out
     - the pair below is complete
   * - ``sample_i[9:0]``, ``sample_q[9:0]``
     - out
     - I from the rising edge, Q from the falling edge that followed it

.. list-table:: ``rrx_sample_fifo``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``write_clk``, ``write_rst_n``
     - in
     - ``smp_clk`` and the sample-domain reset
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and the core-domain reset
   * - ``scan_en``
     - in
     - test enable of the entry clock gates
   * - ``soft_reset``
     - in
     - ``CONTROL[4]``
   * - ``sample_valid``, ``sample_i[9:0]``, ``sample_q[9:0]``
     - in
     - from the capture, on ``write_clk``
   * - ``write_clear``
     - out
     - write side held clear, on ``write_clk``
   * - ``smp_valid``, ``smp_i[9:0]``, ``smp_q[9:0]``
     - out
     - to every lane
   * - ``fifo_overflow``
     - out
     - one-cycle pulse for ``FLAGS``

.. list-table:: ``rrx_frame_unit``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - ``clk_core``, core reset, clock gate test enable
   * - ``write_reset``
     - in
     - the lane's soft reset ``CONTROL[l]``
   * - ``read_reset``
     - in
     - output-port soft reset ``CONTROL[5]``
   * - ``marker_tolerance[1:0]``
     - in
     - ``FRAME_CONFIG[1:0]``
   * - ``session[4:0]``
     - in
     - the lane's session number
   * - ``bit_valid``, ``bit_data``, ``bit_end``
     - in
     - from the lane
   * - ``pol_flip``
     - out
     - to the lane
   * - ``frame_ok``, ``frame_bad``, ``drop_full``, ``drop_slot``
     - out
     - one-cycle pulses for the counters and ``FLAGS``
   * - ``frame_ready``
     - out
     - a head frame is loaded
   * - ``head_session[4:0]``, ``head_length[11:0]``, ``head_crc_ok``
     - out
     - of the head frame
   * - ``head_first``, ``head_last``, ``head_words[5:0]``
     - out
     - of the head frame's next burst
   * - ``read_request``
     - in
     - read the next word of the head frame
   * - ``read_data[31:0]``
     - out
     - two edges after the request, held until the next

.. list-table:: ``rrx_output_port`` (parameter ``LANES``, 2 to 4; lane ``l`` at its slice of each bus)
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and the core reset
   * - ``scan_mode``
     - in
     - selects ``clk_core`` as ``clk_half``
   * - ``soft_reset``
     - in
     - ``CONTROL[5]``
   * - ``frame_ready[LANES-1:0]``
     - in
     - from the frame units
   * - ``head_session[5*LANES-1:0]``, ``head_length[12*LANES-1:0]``, ``head_crc_ok[LANES-1:0]``
     - in
     - from the frame units
   * - ``head_first[LANES-1:0]``, ``head_last[LANES-1:0]``, ``head_words[6*LANES-1:0]``
     - in
     - from the frame units
   * - ``read_data[32*LANES-1:0]``
     - in
     - from the frame units
   * - ``read_request[LANES-1:0]``
     - out
     - to the frame units, from a register
   * - ``out_clk``
     - out
     - ``clk_half``, to its pad
   * - ``out_valid``, ``out_data[3:0]``
     - out
     - from the boundary registers, to their pads

Scan
----

The capture and FIFO write side are on ``smp_clk``, which the top's clock mux replaces with the test clock in ``shift``. The Q capture flops and the output boundary registers are clocked on a falling edge, so a chain that passes them needs a lock-up latch where it changes edge. The FIFO read side, frame units and output port are plain ``clk_core`` flops, the entry and queue registers behind clock gates with ``scan_en`` as their test enable.

Unit testbench
--------------

The unit testbench in ``tests/unit/datapath`` runs in Icarus Verilog and compares the frame units and the output port with the frame and output-port models. ``python3 tests/unit/datapath/run.py`` builds and runs every case and ends with ``UNIT PASS`` or ``UNIT FAIL``. Stimulus and logs go to ``build/datapath``.

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
     - checked against
   * - ``fifo``
     - capture and FIFO with a 40 MHz clock a little off nominal against ``clk_core``: chip reset with either domain released first, soft resets of 20 and 1 cycles, a second soft reset during ``RELEASE``, and a forced read stall that overflows the FIFO. Then three rounds of 2,400 soft resets with a skew at the write side's synchronizers: ``read_gray[0]`` and the request both late by 1 ns, then by 2 ns, and ``read_gray[3:2]`` late by 8 ns with the request on time. Each round meets every read pointer value with the write pointer one to four entries ahead, and the core edge that takes each reset is placed 0.25 to 24.75 ns before a rising edge of ``smp_clk`` in steps of 0.5 ns
     - the sample sequence: no lost or repeated sample, pairs intact, no output while held, the first sample after each clear is the first written after it, ``smp_valid`` never in successive cycles, ``fifo_overflow`` only on the stall. The skewed bits must reach their synchronizers late and the others on time, and the write side must capture a read pointer that the read side never held. In the 8 ns round it must also see a read pointer other than zero after the request has fallen, and ``write_clear`` must stay high until that pointer reads zero
   * - ``frame markers``
     - markers with up to 2 errors at tolerance 2, a missed marker with 3, complement hits at tolerance 2 and 3, a bad CRC, a length field under 5, frames cut by ``bit_end`` (one at the marker's last bit), a lane soft reset in mid-frame followed by a marker in the first cycle after it, tolerance 0, session changes
     - the frame model: every frame, word, counter pulse and ``pol_flip``
   * - ``frame full``
     - a 2,048-byte frame that fills the buffer, frames dropped for the buffer and for the queue, a slot boundary during a skipped frame
     - the frame model
   * - ``port rounds``
     - three frames completing in the same cycle after reset and after a grant to lane 1, a lane alone, an output-port soft reset in mid-burst with frames in flight, and a frame ready in the first cycle after it
     - the output-port model: every burst's start cycle and nibbles, the round-robin order, the inter-burst gap
   * - ``port full_load``
     - three 2,048-byte frames ending together, the next frames following at once in 16-bit blocks at 2,048 kb/s, with the last CRC bit first in its block
     - the output-port model, no drop, and the lane 2 margin (5.80 us measured against 5.52 us derived)

