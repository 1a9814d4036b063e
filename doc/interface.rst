Brno-RRX interface
==================

Brno-RRX takes 10-bit complex samples from one wideband digitizer, demodulates and decodes up to three Proximity-1 sessions at a time, and sends the decoded frames to the host on a 4-bit port. The host configures it over a serial register ring. This note gives what is seen at the chip ports, the registers, and the ports of the hardened lane ``rrx_lane``, fully enough to verify from. The design behind it is in the plan.

All core-domain figures are in cycles of ``clk_core`` (8.51 ns). Bit fields are written ``[msb:lsb]``.

Chip ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``smp_data[9:0]``
     - in
     - south
     - ``smp_clk``, both edges
     - two's complement sample, I at the rising and Q at the falling edge
   * - ``smp_clk``
     - in
     - south
     - 
     - forwarded sample clock, 40 MHz
   * - ``out_clk``
     - out
     - south
     - 
     - ``clk_half`` (half the core clock) forwarded to the host
   * - ``out_valid``
     - out
     - south
     - ``out_clk``
     - high for every nibble of a burst
   * - ``out_data[3:0]``
     - out
     - south
     - ``out_clk``
     - burst nibbles, most significant first
   * - ``core_clk``
     - in
     - west
     - 
     - core clock, 117.5 MHz in ``func``, 20 MHz in ``shift``
   * - ``rst_n``
     - in
     - west
     - asynchronous
     - chip reset, active low
   * - ``slot_strobe``
     - in
     - west
     - asynchronous
     - schedule-slot boundary, a rising edge starts a swap
   * - ``ring_clk``
     - in
     - west
     - 
     - configuration ring clock, 10 MHz
   * - ``ring_din``
     - in
     - west
     - ``ring_clk``
     - ring input from the previous part
   * - ``ring_dout``
     - out
     - west
     - ``ring_clk``
     - ring output to the next part
   * - ``status[4:0]``
     - out
     - north
     - ``clk_core``
     - frozen flags, swap in progress and attention
   * - ``scan_mode``
     - in
     - east
     - static
     - test clock and reset bypass select
   * - ``scan_en``
     - in
     - east
     - ``clk_core``
     - scan shift enable
   * - ``scan_in[1:0]``
     - in
     - east
     - ``clk_core``
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - east
     - ``clk_core``
     - scan chain outputs

Functional operation needs ``scan_mode`` and ``scan_en`` low. The pad ring adds 12 VDD, 12 VSS, 11 IOVDD and 11 IOVSS pads, placed as the pad table gives.

Port timing
-----------

Every clocked port is timed against its clock's edge at the chip pin, because that is where the board and the tester see the clock. The clock insertion inside the chip (about 3.5 ns from the ``core_clk`` pad to the registers at the slow corner) therefore counts against each budget. An input budget gives when the input may change after the edge. An output budget gives how long before the next capture edge the output must be valid, and how long it must then hold. Every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - reference
     - budget
     - why
   * - ``smp_data[9:0]``
     - func
     - both edges of ``smp_clk``
     - changes 1 to 4 ns after each edge
     - the digitizer's output window
   * - ``out_valid``, ``out_data[3:0]``
     - func, shift
     - rising edge of ``out_clk``
     - valid 3 ns before it, held 1.5 ns after it
     - the host's capture; ``out_clk`` carries ``clk_half`` in func and ``core_clk`` in shift
   * - ``ring_din``
     - func
     - rising edge of ``ring_clk``
     - changes 2 to 12 ns after it
     - the previous part's clock-to-output and hold
   * - ``ring_dout``
     - func
     - rising edge of ``ring_clk``
     - valid 12 ns after it, held 2 ns after the next
     - the next part samples it one ``ring_clk`` cycle later
   * - ``status[4:0]``
     - func
     - rising edge of ``core_clk``
     - valid 1.0 ns before the next edge, held up to it
     - the board samples status at every ``core_clk`` edge, so that a swap is counted to the cycle
   * - ``rst_n``
     - func
     - none (asynchronous)
     - reaches the reset synchronizers within 8.51 ns of the pin
     - each domain releases it through its own synchronizer
   * - ``slot_strobe``
     - func, shift
     - none (asynchronous)
     - reaches its synchronizer within 8.51 ns of the pin, high for at least two ``clk_core`` cycles (17 ns in func) and then low for at least two before its next rising edge
     - it is synchronized inside, and a shorter pulse can fall between two edges and be missed
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - func
     - none
     - not timed
     - the board ties ``scan_en`` and ``scan_in`` low and leaves ``scan_out`` unread
   * - ``scan_in[1:0]``, ``smp_clk``, ``smp_data[9:0]``, ``ring_clk``, ``ring_din``
     - shift
     - rising edge of ``core_clk``
     - changes 5 to 10 ns after it
     - the tester at 20 MHz, clear of the clock insertion (up to about 4.5 ns) and of the falling edge at 25 ns; only ``scan_in`` toggles
   * - ``scan_out[1:0]``, ``status[4:0]``, ``ring_dout``
     - shift
     - rising edge of ``core_clk``
     - valid 10 ns before the next edge, held up to it
     - the tester strobes 40 ns into each 50 ns cycle
   * - ``rst_n``
     - shift
     - none (asynchronous)
     - reaches every register within 25 ns of the pin
     - the reset bypasses take it to every register in shift

``scan_mode`` and ``scan_en`` are held low in func and high in shift.

The five status registers are clocked ahead of the mean clock arrival of the chip's registers (the clock-tree stage's status lead), so that ``status`` meets its budget at the ``core_clk`` pin through a pad that takes about 4.3 ns into 10 pF at the slow corner. The sign-off configuration lists them as registers clocked apart for pin timing (``[[timing.offset]]``), so that the port-skew limit, which holds every other port register within 0.5 ns of the mean, does not apply to them; their output setup and hold at the pin are checked as for any port.

Sample input
------------

The chip captures I at a rising edge and Q at the following falling edge, and the pair forms one sample. A pair enters the FIFO at the next rising edge of ``smp_clk``, so while ``smp_clk`` is stopped the last pair captured waits and reaches the lanes first when the clock runs again. Samples go through an 8-entry asynchronous FIFO into ``clk_core`` and are broadcast to every lane as a one-cycle ``smp_valid`` with ``smp_i`` and ``smp_q``. The read side takes at most one entry every two cycles and never stalls. Samples that find the FIFO full are dropped, and ``FLAGS.fifo_overflow`` is set. While the read side is held in reset, the write side is held clear and drops samples without setting the flag, so at 40 MS/s the flag never rises in normal operation.

After a chip reset the read side starts with the same clear request to the write side as after a sample path soft reset, so the two pointers rejoin whichever domain is released first. The write side can answer it only while ``smp_clk`` runs. When the sample domain leaves reset after the core domain, the request therefore holds the write side clear for a few samples more. Counting the rising edges of ``smp_clk`` from the one that starts it again:

- the sample domain leaves reset at the second edge,
- the write side sees the request at the fourth edge and answers it at the fifth,
- the request falls before the sixth edge and has passed the write side's synchronizer at the seventh,
- the first pair that reaches the lanes is the one whose I is captured at the eighth edge.

The request falls before the sixth edge when the first rising edge of ``core_clk`` after the fifth edge follows it by 0.5 to 7.5 ns at the registers. Outside that range the synchronizers decide, and the first pair kept can be the one captured at the ninth edge. When the sample domain leaves reset first, the samples dropped in the handshake come before any lane can take them, because every lane stays frozen until a restore.

A lane that is frozen ignores ``smp_valid``, so its samples are dropped.

Output port
-----------

``out_clk`` is ``clk_half``, a divide-by-two of ``clk_core`` (58.75 MHz, 17.02 ns), forwarded through its pad. ``out_valid`` and ``out_data`` are launched on the falling edge of ``clk_half``, so the host samples them at the rising edge of ``out_clk`` in the middle of the eye.

``out_clk`` is low while the core domain is in reset and toggles from the first ``clk_core`` rising edge after the core domain's reset is released. ``out_valid`` and ``out_data`` are low while the core domain is in reset. ``out_data`` is zero after a chip reset until the first burst, and between bursts it holds the last nibble sent.

A burst is one descriptor word followed by 1 to 64 data words of one frame. Each 32-bit word goes out as eight nibbles, bits [31:28] first. ``out_valid`` is high on every nibble of a burst, and low for at least one ``out_clk`` cycle between bursts.

.. list-table:: Burst descriptor
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:30]
     - ``lane``
     - lane that received the frame
   * - [29:25]
     - ``session``
     - session the frame belongs to
   * - [24]
     - ``first``
     - this burst holds the frame's first word
   * - [23]
     - ``last``
     - this burst holds the frame's last word
   * - [22]
     - ``crc_ok``
     - the frame's CRC-32 matched; 0 in a burst that is not the last
   * - [21:16]
     - ``words``
     - data words in this burst, minus one
   * - [15:12]
     - 
     - zero
   * - [11:0]
     - ``length``
     - frame length in bytes, 6 to 2,048

Data words hold the frame's bytes in order, the first byte in bits [31:24]. The unused bytes of a frame's last word are zero. The frame is the Proximity-1 transfer frame from its first header byte to its last data byte. Neither the marker nor the CRC-32 field is sent.

A frame is sent only once it is complete. The arbiter serves the lanes in round-robin order, one burst per grant. A lane's bursts go out in order and are exactly 64 words long except for its frame's last. The bursts of frames from different lanes interleave, and the host reassembles them by the ``lane`` field. Frames of one lane are never interleaved with each other. When three frames complete together, lane 0, 1 and 2 are served in that order if the last grant went to lane 2, and otherwise from the lane after the last one served.

Configuration ring
------------------

The ring is a daisy chain of parts on ``ring_clk`` (10 MHz). Both ``ring_din`` and ``ring_dout`` are timed against the rising edge of ``ring_clk``.

The line idles low. A packet is 48 bits, sent most significant bit first.

.. list-table:: Ring packet
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [47]
     - ``start``
     - always 1
   * - [46:43]
     - ``part``
     - addressed part; Brno-RRX is part 2
   * - [42:41]
     - ``op``
     - 0 read, 1 write, 2 read reply, 3 write reply
   * - [40]
     - ``refused``
     - set by the addressed part when it refused the access
   * - [39:32]
     - ``address``
     - register address
   * - [31:0]
     - ``data``
     - write data, or read data in a reply

Every packet is stored and forwarded. Its first bit leaves on ``ring_dout`` exactly 56 ``ring_clk`` cycles after its first bit arrived on ``ring_din``. A packet for another part, and any reply, passes unchanged. A read or write for part 2 is carried out, and the packet leaves as the matching reply with the read data or the write data, and with ``refused`` set if the access was refused. The ring master must leave at least 16 idle bits between packets. A packet that starts sooner is lost, and the part sends nothing for it. The ring master must also keep ``ring_din`` idle across the release of ``rst_n``, because the node takes a start bit from the first cycle after its reset ends.

An access is refused when the address is not in the register map, when the core domain is in reset or has only just left it, or where a register below says so. A refused write changes nothing, and a refused read returns zero. Writes to read-only registers are ignored and not refused, and ``CTX_CMD`` reads as zero.

The core domain leaves reset at the second rising edge of ``core_clk`` after ``rst_n`` rises, and the ring node learns of it through a synchronizer in ``clk_ring``. Counting the rising edges of ``ring_clk`` after that release, an access whose last bit arrives at the first edge or earlier is refused, and one whose last bit arrives at the third edge or later is carried out. An access whose last bit arrives at the second edge is carried out when the release comes more than one ``core_clk`` cycle (8.51 ns) before the first edge at the registers, and refused when it comes less than that before it. Close to that point the synchronizer decides, but the reply's ``refused`` bit always matches what was done.

Registers
---------

The registers are in the core domain. Ring accesses reach them through a request and acknowledge handshake, so a write takes effect before its reply leaves the part, and two accesses never overlap.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52525801
     - part identifier and version
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [2:0] lane soft reset, [4] sample path soft reset, [5] output port soft reset
   * - 0x02
     - ``FLAGS``
     - RW1C
     - 0
     - sticky flags, listed below
   * - 0x03
     - ``STATE``
     - RO
     - 0x0E000000
     - [4:0] lane 0 session, [5] lane 0 session valid, [12:8] and [13] lane 1, [20:16] and [21] lane 2, [24] swap in progress, [27:25] lane frozen flags; a lane's session field has no meaning while its valid bit is clear
   * - 0x04
     - ``SCHEDULE``
     - RW
     - 0
     - the next slot: [4:0] lane 0 session, [5] lane 0 enabled, [12:8] and [13] lane 1, [20:16] and [21] lane 2
   * - 0x05
     - ``NEW_SESSION``
     - RW1S
     - 0
     - bit ``s`` set: session ``s`` starts from start values at its next restore; set by the host, and by the chip when a lane reset cuts short a save of ``s``
   * - 0x06
     - ``FRAME_CONFIG``
     - RW
     - 1
     - [1:0] marker error tolerance in bits
   * - 0x08
     - ``CTX_ADDR``
     - RW
     - 0
     - [4:0] word, [12:8] session
   * - 0x09
     - ``CTX_DATA_LO``
     - RW
     - 0
     - context word bits [31:0]
   * - 0x0A
     - ``CTX_DATA_HI``
     - RW
     - 0
     - context word bits [63:32]
   * - 0x0B
     - ``CTX_CMD``
     - WO
     - 
     - 1 writes ``CTX_DATA`` to the context store, 2 reads the store into ``CTX_DATA``
   * - 0x10 + ``l``
     - ``FRAMES_OK``
     - RO
     - 0
     - [15:0] frames of lane ``l`` with a good CRC, wrapping
   * - 0x14 + ``l``
     - ``FRAMES_BAD``
     - RO
     - 0
     - [15:0] frames of lane ``l`` with a bad CRC, wrapping
   * - 0x18 + ``l``
     - ``DROP_FULL``
     - RO
     - 0
     - [15:0] frames of lane ``l`` dropped because the buffer was full, wrapping
   * - 0x1C + ``l``
     - ``DROP_SLOT``
     - RO
     - 0
     - [15:0] frames of lane ``l`` dropped at a slot boundary, wrapping
   * - 0x20
     - ``SWAP_COUNT``
     - RO
     - 0
     - [15:0] swaps carried out, wrapping

Reserved bits read zero and are ignored on writes. The register map has fields for three lanes, so ``LANES`` of 2 or 3 is supported as it stands. With ``LANES`` = 2, lane 2's fields are reserved and ``STATE`` resets to 0x06000000.

.. list-table:: ``FLAGS`` bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``duplicate``
     - a schedule named one session for two lanes and was refused
   * - 1
     - ``ctx_refused``
     - a host context write was refused
   * - 2
     - ``fifo_overflow``
     - a sample found the FIFO full
   * - 3
     - ``strobe_ignored``
     - a strobe came during a swap
   * - 10:8
     - ``drop_full``
     - lane ``l`` dropped a frame because its buffer was full
   * - 14:12
     - ``drop_slot``
     - lane ``l`` dropped a frame at a slot boundary
   * - 18:16
     - ``bad_crc``
     - lane ``l`` received a frame with a bad CRC

Writing 1 to a ``FLAGS`` bit clears it. A flag that is set in the same cycle as a clearing write stays set. In the same way a ``NEW_SESSION`` bit set by the host or by a cut save wins over a clear by a save in the same cycle.

Context store access
~~~~~~~~~~~~~~~~~~~~

The host reaches the context store through ``CTX_ADDR``, ``CTX_DATA_LO``, ``CTX_DATA_HI`` and ``CTX_CMD``. A write to ``CTX_CMD`` finishes its store access before its ring reply leaves.

- A context write (``CTX_CMD`` = 1) is refused and flagged ``ctx_refused`` when its session is valid on a lane, or is named by the old schedule (the sessions valid on lanes at the strobe) or the new schedule of a swap in progress. The check is made when the write enters the store's pipeline. Otherwise it writes the word.
- A host write that sets a ``NEW_SESSION`` bit of a live session is lost at that session's next save.
- A context read (``CTX_CMD`` = 2) is never refused. It returns what the store holds. A session on a lane has its live state in the lane, and the store holds its last save. A read during a save returns the word as it was before or after that save wrote it, never a mixture.
- ``CTX_CMD`` values other than 1 and 2 are refused.

Words 0 to 7 of a session are set-up words that belong to the host. A restore loads them, and a save never writes them. Words 8 to 31 are loop state that belongs to the lane. The host writes the set-up words of a new session and sets its ``NEW_SESSION`` bit. While that bit is set, a restore loads defined start values in place of the stored loop state, and the session's first save clears the bit. The word layout is in the plan.

Schedule and swap
-----------------

``SCHEDULE`` names the session of each lane for the next slot. The session field of a lane whose enable bit is clear is ignored. It is sampled at the rising edge of ``slot_strobe`` (after a two-stage synchronizer), so a write during a swap applies to the next one.

A swap runs as follows.

1. A schedule that names one session for two enabled lanes is refused. ``duplicate`` is set, and no swap takes place: every lane keeps its session and runs on.
2. Every lane that holds a valid session and is out of reset is asked to freeze. It freezes at its next coded-pair boundary, or at once if it has had no sample for 32 cycles, drains its loop pipelines and raises its frozen flag.
3. Each frozen lane saves its loop state (24 words) to its session as soon as it is frozen. A lane without a valid session saves nothing.
4. Once every save is written, each lane's session-valid bit is set from the new schedule, and every enabled lane restores its new session (32 words). A lane scheduled idle, or held in reset, restores nothing and stays frozen without a valid session.
5. When every restore has been loaded, the lanes with a valid session are released together and the swap ends.

A refused schedule raises no swap and leaves ``status[3]`` low. A strobe during a swap is ignored and flagged ``strobe_ignored``. A strobe that arrives in the last four ``clk_core`` cycles before ``status[3]`` falls may start the next swap instead. A strobe while every lane is idle and the schedule is all idle still counts as a swap. From the last participating lane's freeze to the end of the swap takes at most 117 cycles.

A lane without a valid session is held frozen, with empty pipelines, from reset until a restore has loaded it. Restores only ever load a frozen lane.

Status port
-----------

``status[2:0]`` are the frozen flags of lanes 0 to 2, ``status[3]`` is high from the strobe that starts a swap until every released lane has lowered its frozen flag, and ``status[4]`` is high while any ``FLAGS`` bit is set. All five come from registers in ``clk_core``. A swap's length in cycles is measured at the port from the last rising edge among the frozen flags of the lanes that ran at the strobe to the falling edge of ``status[3]``.

``status[4:0]`` is zero while the core domain is in reset and in the first two cycles after it. ``status[3]`` rises four or five ``clk_core`` cycles after the rising edge of ``slot_strobe``. A lane's frozen flag is high while the lane is in soft reset.

Frames
------

Each lane feeds its decoded bits to its own frame unit. The unit searches for the 24-bit attached sync marker 0xFAF320 and its complement 0x050CDF, each with at most ``FRAME_CONFIG`` tolerance bits in error, the true marker taking precedence. On a complement hit it tells its lane to invert every later bit, and the lane keeps that choice in its session state.

After the marker, the unit reads the 5-byte transfer frame header. Its frame length field (header bits 21 to 31 counted from the first bit sent, 11 bits) gives the frame length minus one. The unit then takes the remaining bytes and the 32-bit CRC that follows them. The CRC is the CRC-32 of the Proximity-1 Coding and Synchronization Sublayer (annex C), with the polynomial 0x00A00805 and the register preset to zero, computed over the frame bytes most significant bit first, and not inverted at the end. Its check value for the nine ASCII bytes "123456789" is 0x51693C0C. A frame with a bad CRC is sent with ``crc_ok`` clear and counted in ``FRAMES_BAD``. After a frame's CRC, the unit searches for the next marker. A header whose frame length field is under 5 (no data byte) is counted in ``FRAMES_BAD``, nothing is sent, and the unit searches again.

The frame buffer holds 512 words. Words are written as the frame arrives, and a frame's space is freed as its bursts are sent. A word that would overwrite an unread word drops the whole frame: its words written so far are freed, it is counted in ``DROP_FULL``, and the unit skips its remaining bits and CRC before it searches again. Up to eight complete frames can wait in a lane. A ninth is dropped in the same way. A frame dropped in either case is counted in ``DROP_FULL`` only, not in ``FRAMES_OK`` or ``FRAMES_BAD``.

At a slot boundary the decoder flushes the old session's remaining bits and marks the last one. Only then does the frame unit return to marker search and take the new session's number for its frames, which the sequencer shows from the strobe on. Until the first such mark after a reset, the unit follows the lane's current session number. A frame still incomplete at that point is dropped and counted in ``DROP_SLOT``. After the lane is released, it delivers bits only once it holds a full traceback depth of the new session's decisions.

The time from a new session's first release to correct bits is not specified. A frame that begins before the loops and node synchronization have settled may be lost or reported bad, and a damaged length field can make the unit skip up to 2,048 bytes.

Resets
------

``rst_n`` is asserted asynchronously. As it falls, every domain and every lane's reset (the ``rst_n`` pin of each ``rrx_lane``) is asserted at once, without a clock edge, so also while ``core_clk`` is stopped. Each clock domain leaves reset through its own two-stage synchronizer, so the domains are released in their own time, and logic that crosses between them waits until both sides are out of reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - what it resets
     - what the rest sees
   * - core domain (release of ``rst_n`` in ``clk_core``)
     - every lane, the context store pipeline, the swap sequencer, the frame units, the output port, the registers
     - ring accesses are refused, samples are dropped at the FIFO read side
   * - sample domain (release in ``smp_clk``)
     - DDR capture and FIFO write side
     - no samples reach the FIFO
   * - ring domain (release in ``ring_clk``)
     - ring node
     - ``ring_dout`` low, packets arriving are lost
   * - lane soft reset (``CONTROL[l]``)
     - lane ``l`` and the write side of its frame unit; its session-valid bit is cleared
     - the frame in progress is dropped uncounted, complete frames are kept; a swap does not wait for the lane, and it stays frozen until a later restore
   * - sample path soft reset (``CONTROL[4]``)
     - DDR capture and both FIFO pointers; the write side through its own synchronizer
     - no samples reach the lanes
   * - output port soft reset (``CONTROL[5]``)
     - the burst arbiter and the read side of every frame unit
     - ``out_valid`` low, and a burst cut by the reset is shorter than its descriptor says, so the host discards it; the frame in flight (whose first word has been read) is abandoned and its space freed; complete frames waiting are kept and sent after the reset, including one whose descriptor alone had gone out; ``out_clk`` keeps running

A soft reset is held for as long as its bit is 1. No port accepts a transfer while the logic behind it is in reset: the ring refuses register accesses while the core domain is in reset, the FIFO write side drops samples while its read side is in reset, and the output port sends nothing while it is in reset. A transfer that arrives in the first cycle after a reset ends is accepted, with two exceptions that come from the synchronizers between the domains. A ring access whose last bit arrives at the first ``ring_clk`` edge after the core domain's release is refused (see Configuration ring), and after a chip reset that releases the sample domain after the core domain the write side keeps its first pair from the eighth ``smp_clk`` edge (see Sample input).

Reset tests
~~~~~~~~~~~

Each reset is to be tested alone, in mid-traffic, and with a transfer in the first cycle after it ends. The table names the chip testbench run (``+test=NAME``, one of the eight that sign-off runs) that covers each case. ``rst_n`` asserts every domain at once, so a chip reset acts on one domain alone only while the clocks of the others run and its own is stopped across the release. The end of a soft reset is not seen at the ports, because a ``CONTROL`` write takes effect at some point before its reply leaves. ``reset_edges`` therefore ends the sample path reset with ``smp_clk`` stopped, and times the strobe after a lane reset from the last bit of the write by the chip's fixed latency.

.. list-table::
   :header-rows: 1

   * - reset
     - alone
     - in mid-traffic
     - transfer in the first cycle after it ends
   * - core domain
     - ``reset_edges``: ``rst_n`` is released with ``core_clk`` stopped and ``smp_clk`` and ``ring_clk`` running, every access is refused, and ``FLAGS`` then reads zero, so no sample set ``fifo_overflow``. ``chip_reset`` does the same with ``smp_clk`` also stopped
     - ``chip_reset``: ``rst_n`` falls in the middle of a ring packet with every lane decoding (all domains together)
     - ``reset_edges``: ``core_clk`` starts again inside a write to ``FRAME_CONFIG``, so that the core domain's release comes about 50 ns before a ``ring_clk`` edge and the write's last bit arrives at the first, the second, the third or the fourth edge after it. The first must be refused and change nothing, and the other three must be carried out and read back
   * - sample domain
     - ``reset_edges``: ``smp_clk`` is stopped across the release, and the host sets up sessions and a swap restores one on lane 0 while the sample domain stays in reset
     - ``chip_reset`` (all domains together)
     - ``reset_edges``: when ``smp_clk`` runs again, lane 0's saved loop state must equal the models' from the sample captured at the eighth rising edge, the first that the write side keeps after the clear handshake left open by the core domain's reset
   * - ring domain
     - ``reset_edges``: ``ring_clk`` is stopped across the release, and the core domain carries out a swap meanwhile
     - ``chip_reset``: the packet in flight is lost and ``ring_dout`` stays low
     - ``reset_edges``: a read of ``SWAP_COUNT`` whose start bit arrives in the first ring cycle after the release is accepted and returns that swap. ``chip_reset``: the same placement with the core domain still in reset is refused
   * - lane soft reset
     - ``stall``: lane 2 alone, reset while decoding and held across a strobe
     - ``stall``: lane 0 reset about ten cycles into its save, and again in its own save while lane 1 keeps the swap's barrier open past the end of the reset, so that lane 0 restores another session in the same swap; ``soft_resets``: lane 1 reset in mid-frame
     - ``reset_edges``: the write that ends a reset of lane 2 is followed by a strobe whose restore step comes in the last cycle of the reset, when the lane must stay frozen without a session, and in a second reset in the first cycle after it, when the lane must restore its session. Its saved loop state after a short slot must equal the models'
   * - sample path soft reset
     - ``soft_resets``: 30 us with every lane decoding
     - ``soft_resets``: the same reset, and 18 short ones that meet the FIFO write pointer at each of its 16 values
     - ``reset_edges``: the reset ends with ``smp_clk`` stopped and lane 1 restored. The write side leaves reset through its own synchronizer once the clock runs, and the lane's saved loop state must equal the models' from the sample captured at the third rising edge
   * - output port soft reset
     - ``soft_resets``: alone at first, then together with lane 1's reset
     - ``soft_resets``: three aligned two-burst frames on the port
     - ``reset_edges``: two resets end with frames of lanes 0 and 1 waiting, one at a falling and one at a rising edge of ``clk_half``. The waiting frames must go out whole, in round-robin order from lane 0, within the port timing

The asynchronous assertion of each lane's reset is not seen at the ports while ``core_clk`` is stopped, because every lane output passes a register of the core domain, which is in reset too. The own four-state reset check therefore asserts ``rst_n`` with ``core_clk`` stopped low, stopped high and running, and checks the ``rst_n`` pin of every lane instance within 0.1 ns.

Lane ports
----------

``rrx_lane`` runs wholly on ``clk_core``. Every output comes from a register. Counted from the lane's mean register clock arrival, each input settles between 0.15 and 3.0 ns after the edge, and each output is valid from 0 to 5.26 ns after it, so the chip's register at the port corner keeps 3.0 ns of the period. The sequencer drives the swap inputs, and the context store returns read data six cycles after a request.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - ``clk_core``
   * - ``rst_n``
     - in
     - lane reset, asynchronous assert, released synchronously to ``clk``
   * - ``scan_mode``, ``scan_en``
     - in
     - test mode and shift enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the lane's two scan chains
   * - ``smp_valid``, ``smp_i[9:0]``, ``smp_q[9:0]``
     - in
     - one sample for a cycle; pulses are at least two cycles apart
   * - ``freeze_req``
     - in
     - while high, the lane freezes at its next coded-pair boundary and stays frozen; when it falls the lane resumes. It stays high from the freeze until the release. A lane not restored since its reset stays frozen even when it is low
   * - ``frozen``
     - out
     - the lane takes no samples, its pipelines are empty and no loop update is in flight
   * - ``ctx_slot[1:0]``
     - in
     - the bank that a request registered at the end of this cycle may address; it steps by one bank a cycle
   * - ``ctx_save``, ``ctx_restore``
     - in
     - one-cycle starts of a save or a restore, only while frozen
   * - ``ctx_new``
     - in
     - with ``ctx_restore``: load start values in place of words 8 to 31
   * - ``ctx_req``, ``ctx_we``, ``ctx_word[4:0]``, ``ctx_wdata[63:0]``
     - out
     - one context request; ``ctx_word`` modulo 4 equals the ``ctx_slot`` of the cycle before
   * - ``ctx_rvalid``, ``ctx_rword[4:0]``, ``ctx_rdata[63:0]``
     - in
     - restore data, six cycles after its request
   * - ``ctx_done``
     - out
     - one cycle: with the last save request, or in the cycle after the last restore word is loaded
   * - ``bit_valid``, ``bit_data``
     - out
     - one decoded bit; pulses are at least four cycles apart
   * - ``bit_end``
     - out
     - one cycle after the old session's last flushed bit, at a freeze, and at least two cycles after the flush starts
   * - ``pol_flip``
     - in
     - one cycle: invert every bit that leaves after the next cycle; during a flush it applies to the remaining flushed bits only and is not kept in the old session's state

A save sends words 8 to 31, each once, and a restore requests words 0 to 31, each once. In each cycle the lane requests at most one word, in the bank that ``ctx_slot`` allows, so a save takes 24 cycles and a restore 32 plus the read latency.
