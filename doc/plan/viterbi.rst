Viterbi decoder
===============

Each lane decodes its soft symbols with ``rrx_viterbi``, a 64-state decoder for the CCSDS rate-1/2, constraint-length-7 code. Four add-compare-select (ACS) units form two butterflies, so a trellis step takes 16 cycles, and each step's 64 decisions are written as one word into the lane's 256x64 traceback SRAM. A traceback engine reads them back in blocks of 16 bits at a depth of 64. The decoder also picks the pair phase of the symbol stream, applies the polarity that the frame unit chooses, and flushes the old session's bits at a freeze. The bit-accurate model is ``model/viterbi.py``, and the unit testbench in ``tests/unit/viterbi`` compares every output bit with it.

Code and trellis
----------------

The encoder shifts each bit ``u[t]`` into a 7-bit register and sends two channel symbols, the 171 parity first and the inverted 133 parity second:

- ``c1 = u[t] ^ u[t-1] ^ u[t-2] ^ u[t-3] ^ u[t-6]``
- ``c2 = ~(u[t] ^ u[t-2] ^ u[t-3] ^ u[t-5] ^ u[t-6])``

A state is the last six bits with the newest in bit 0, so state ``s`` at time ``t+1`` holds ``u[t]`` in bit 0 and ``u[t-5]`` in bit 5. Old states ``j`` and ``j + 32`` (``j`` = 0 to 31) feed new states ``2j`` and ``2j + 1``, which is one butterfly. Both generators tap ``u[t]`` and ``u[t-6]``, so the butterfly needs a single pair of expected symbols ``e(j)`` (for old state ``j`` and input 0) and its complement. New state ``2j`` takes ``j`` with ``e`` or ``j + 32`` with the complement, and new state ``2j + 1`` the reverse.

The decision of new state ``s`` is 1 when its survivor comes from ``(s >> 1) + 32``. A traceback step from state ``s`` yields the decoded bit ``s & 1`` and moves to ``(s >> 1) | (decision << 5)``.

Branch metrics
~~~~~~~~~~~~~~

A soft symbol ``q`` runs from 0 (confident 0) to 7 (confident 1). Its distance from an expected 0 is ``max(0, 2q - 7)`` and from an expected 1 ``max(0, 7 - 2q)``, so the symbol that agrees with ``q`` costs nothing and the other costs 1, 3, 5 or 7. A branch metric is the sum over the pair, 0 to 14. The four branch metrics of a pair are registered when its second symbol arrives.

Path metrics
~~~~~~~~~~~~

A path metric is an 8-bit distance that wraps. Two metrics are compared as ``a < b`` when bit 7 of ``(a - b) mod 256`` is set, which is correct while they differ by less than 128.

- Every state at time ``t`` is reached from the best state at ``t - 6`` in six steps of at most 14, and the best metric never falls, so the metrics of one step lie within 6 x 14 = 84 of each other.
- An ACS compares two candidates that each add at most 14 to a metric, so they differ by at most 84 + 14 = 98 < 128, and the comparison is exact.
- The search for the best state compares metrics of one step, at most 84 apart.

Seven bits would allow a spread of only 63, so 8 bits is the smallest width. The model measures a largest spread of 36 over 20,480 bits at 10 dB. The winner of an ACS is the candidate from ``j`` unless the one from ``j + 32`` is strictly smaller, and the best state is the lowest-numbered state among equal minima.

ACS schedule
------------

A pass starts with the pair's second symbol and reads in the 16 cycles after it. In pass cycle ``k`` (0 to 15) butterflies ``j = 2k`` and ``j = 2k + 1`` read old states ``2k``, ``2k + 1``, ``2k + 32`` and ``2k + 33`` and write new states ``4k`` to ``4k + 3``, so the four decisions of cycle ``k`` are bits ``4k`` to ``4k + 3`` of the decision word.

.. list-table::
   :header-rows: 1

   * - cycle (0 is the cycle of the second symbol's ``sym_valid``)
     - stage
   * - 0
     - branch metrics registered, read indices of pass cycle 0 registered
   * - 1 to 16
     - read: the two location words of pass cycle ``k`` through the even and odd read ports into the port registers, the branch metrics of both butterflies selected and registered, the indices of cycle ``k + 1`` registered
   * - 2 to 17
     - ACS: two 8-bit adds, the modulo compare and the select, into the result registers and four bits of the decision shift register
   * - 3 to 18
     - write: the result registers into the two location words just read, and the minimum of the four new metrics
   * - 4 to 19
     - compare that minimum with the running best
   * - 18
     - decision word written to the SRAM
   * - 20
     - pass done: rotation phase, growth of the best metric, block trigger
   * - 21
     - growth window update and slip decision

A pair takes at least 32 cycles, so a pass always ends before the next begins. The decoder is idle when none of these stages is busy. A held first symbol does not count, because a freeze on input idleness can come between the two symbols of a pair.

Metric storage
~~~~~~~~~~~~~~

The 64 metrics are kept in place in 32 location words of 16 bits, each holding the metrics of states ``2m`` (bits [7:0]) and ``2m + 1`` (bits [15:8]) for one word index ``m``. A pass writes the new words ``2k`` and ``2k + 1`` into the locations that held old words ``k`` and ``k + 16``, so the map from word to location rotates with the pass count ``p`` (the rotation phase, 0 to 4):

``location(m) = rotate_right5(m, p)``

where ``rotate_right5`` moves bit 0 of the 5-bit index to bit 4, ``p`` times. After five passes the map is back to the identity.

The two locations of one pass cycle differ in one bit, so one has even parity and the other odd. Port E reads only the 16 even-parity locations and port O only the 16 odd ones, each through a 16:1 mux on bits [3:0] of the location. Old word ``k`` is on port E when ``k`` has even parity (rotation keeps parity), and a swap at the ACS input and output follows from ``k`` alone. Every location is therefore written from one fixed bus (E or O), and only a context load needs a second source. Each location word has its own clock gate.

The fan-out from a metric to its four state updates goes through the port registers, so the ACS cycle starts at a register next to the four ACS units and ends at a result register. The mux trees, the branch metric select and the bus to the location words have cycles of their own, and the mux selects come straight from the index registers. The port and result registers should be placed with the ACS units, between the two halves of the location words.

Traceback
---------

The SRAM is a ring of 256 decision words. The write pointer advances by one for every pass and is never reset by a swap. A write goes out in cycle 18 of a pass and always wins the SRAM. The traceback engine issues a read in every cycle that a write leaves free, with the address decrementing from the newest word, and gets the data two cycles later. Each returned word moves the trace state through a 64:1 bit select in the cycle it arrives, so the engine keeps one read in flight per cycle.

A traceback job has a start state ``S``, a start address ``A`` (the newest decision word), a skip count ``K`` and a bit count ``N`` (1 to 16). It takes ``K + N - 1`` reads. Step ``i`` (0 to ``K + N - 1``) yields the bit ``S_i & 1``, which is pushed into a 16-bit LIFO when ``i`` is at least ``K``, and, unless it is the last, reads address ``A - i`` to move to ``S_{i+1}``. The LIFO then pops the oldest bit first, one bit every four cycles, onto ``bit_valid`` and ``bit_data``.

.. list-table:: Traceback jobs
   :header-rows: 1

   * - job
     - start state
     - start address
     - ``K``
     - ``N``
     - when
   * - block
     - best state after the pass
     - newest word
     - 64
     - 16
     - the count of undelivered decisions reaches 80
   * - flush chunk
     - best state at the flush
     - newest word at the flush
     - ``R - n``
     - ``n = min(16, R)``
     - while ``R`` (undelivered decisions at the flush) is not zero, then ``R`` falls by ``n``

A block that starts after pass ``T`` (passes counted since the resume) delivers the bits of passes ``T - 80`` to ``T - 65``, so every bit is traced back through at least 64 decisions and no block is longer than 16 bits. The count of undelivered decisions stays below 80, so the oldest word a job reads is 79 behind the newest and 256 words are ample. A block needs 79 reads, a few cycles lost to writes and 64 cycles of output, about 170 cycles against at least 512 between blocks. A flush needs at most five chunks of up to 79 reads each.

Latency
~~~~~~~

The oldest bit of a block leaves 108 cycles after the second symbol of the pair that triggered it (measured in the unit testbench), and the other 15 follow at 4-cycle spacing. The bit of pair ``n`` is delivered with the block triggered by pair ``n + 64`` to ``n + 79`` (printed by the model), so its latency is 79 pairs and 108 cycles for the oldest bit of a block and 64 pairs and 168 cycles for the newest. At 2,048 kb/s a pair takes 57.4 cycles, so the latency is 3,840 to 4,650 cycles (33 to 40 us).

Node synchronization
--------------------

Symbols are paired as they arrive. The first symbol of a pair is held (``half`` set), and the second completes the pair and starts a pass. ``pair_boundary`` is high while no first symbol is held.

With normalized branch metrics the best metric does not grow while the pairing is right and the channel is clean, and it grows by about one per pair when the pairing is one symbol off. At 10 dB the model measures a growth of 0 over every 256 pairs in phase and 213 to 252 one symbol off. After every pass the growth of the best metric (modulo 256) is registered, and in the next cycle it is added to a saturating 16-bit accumulator. When the window count reaches the window from word 7, a slip is armed if the accumulator exceeds the threshold, and the accumulator and count clear. An armed slip acts on the next pair: its second symbol becomes the held first symbol of a new pair, no pass runs, and the slip clears. A window of 0 turns node synchronization off. We recommend a window of 256 pairs and a threshold of 64.

Polarity
~~~~~~~~

The decoder does not resolve a 180-degree carrier lock. The frame unit pulses ``pol_flip`` when it finds the complement of the marker, and every bit that leaves from the second cycle after the pulse is inverted. The polarity is kept in word 23.

Flush and resume
----------------

``flush`` comes once the lane is frozen and the decoder idle. In the cycle after it the decoder captures the best state, the newest SRAM address, the undelivered count ``R`` and the polarity into the flush registers, clears the undelivered count and raises ``flushing``. A block that has started is finished first, then the flush chunks run. The decoder is idle at a flush, so every block triggered before it has started by then. ``bit_end`` is high for one cycle in the cycle after the last flushed bit, or two cycles after ``flush`` when nothing was pending. ``flushing`` is high from the cycle after ``flush`` and falls as ``bit_end`` rises.

Only the flush registers feed the flush, so context loads and the passes after ``resume`` cannot change the old session's bits. While ``flushing`` is high, ``pol_flip`` inverts the remaining flushed bits and leaves the polarity of word 23 alone, because that word may already hold the next session's value. The new session's passes write SRAM words beyond the old ones, and the first of them that could be overwritten is 176 passes away.

``resume`` clears the undelivered count, so the next block comes only after 80 new decisions. Nothing else of the decoder changes at a resume.

Context words
-------------

Word 7 is set-up and is loaded only. Words 23 to 31 are loop state, read for a save and loaded on a restore. ``ctx_read_data`` is registered from the word addressed in the cycle before, and unused bits read zero. All-zero words 23 to 31 give equal metrics, rotation phase 0, pair phase 0 and polarity 0, which is the start of a new session.

.. list-table:: Word 7 (set-up)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [15:0]
     - ``threshold``
     - growth over a window above which a slip is armed (recommended 64)
   * - [27:16]
     - ``window``
     - window in pairs, 0 turns node synchronization off (recommended 256)

.. list-table:: Word 23 (pair phase, polarity, node synchronization)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - ``half``
     - a first symbol is held
   * - [3:1]
     - ``held``
     - the held soft symbol
   * - [4]
     - ``slip``
     - a slip is armed
   * - [5]
     - ``polarity``
     - decoded bits leave inverted
   * - [10:8]
     - ``phase``
     - rotation phase of the metric storage, 0 to 4
   * - [23:16]
     - ``best_metric``
     - best metric after the last pass
   * - [39:24]
     - ``growth``
     - growth accumulated in the current window
   * - [51:40]
     - ``count``
     - passes in the current window

Words 24 to 31 hold the location words in location order, not state order, and the phase in word 23 gives the map. Word ``24 + i`` holds location word ``4i + c`` in bits ``[16c + 15:16c]``.

Size and timing
---------------

Yosys (``synth -top rrx_viterbi``, ``dfflibmap`` and ``abc`` on the slow 1.08 V, 125 C library, SRAM as a black box) gives these figures for the decoder with its SRAM wrapper. Scan insertion replaces each flip-flop by a scan flip-flop of the same count.

.. list-table::
   :header-rows: 1

   * - item
     - cells
   * - flip-flops (512 for path metrics, 65 in the SRAM wrapper)
     - 1,072
   * - clock gates
     - 40
   * - combinational cells
     - 2,545
   * - total standard cells
     - 3,657

OpenSTA on the unplaced netlist (ideal clock, no wire load, 250 ps uncertainty, 5% derate) at the slow corner gives these paths, which leave room for the 0.2 ns of a scan flip-flop and for wires:

.. list-table::
   :header-rows: 1

   * - path
     - delay
     - slack
   * - ACS: port register, add, modulo compare, select, result register
     - 3.72 ns
     - 4.34 ns
   * - read: index register (64 loads, unbuffered), 16:1 mux, port register
     - 4.01 ns
     - 4.00 ns
   * - traceback: SRAM read register, 64:1 select, trace state
     - 5.62 ns
     - 2.34 ns

These are estimates from an unplaced netlist. The read mux selects have a fan-out of 64 cell inputs each, which placement must buffer.
