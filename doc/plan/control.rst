Chip control and integration
============================

The chip-level control sits inside the pad ring in ``brno_rrx_core``. It derives the clocks of each domain, synchronizes ``rst_n`` into every domain and forms the soft resets, runs the configuration ring node on ``clk_ring``, carries each ring access into the core-domain register file through a request and acknowledge handshake, and drives the status port. ``brno_rrx_core`` also instantiates every other chip-level unit and the ``LANES`` lanes, and wires them together.

.. list-table:: Control modules
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``rrx_clocks_resets``
     - all
     - test clock muxes, one reset synchronizer per domain and per lane, soft reset flops
   * - ``rrx_ring_node``
     - ``clk_ring``
     - 56-stage store-and-forward line, packet framing, request and reply
   * - ``rrx_ring_bridge``
     - ``clk_ring``, ``clk_core``
     - synchronizers both ways and the core side of the handshake
   * - ``rrx_registers``
     - ``clk_core``
     - the register map, the host context port and the counters
   * - ``rrx_event_counter``
     - ``clk_core``
     - one wrapping 16-bit counter on a gated clock

Clocks
------

``clk_core`` is the ``core_clk`` pad net itself. ``clk_sample`` and ``clk_ring`` each come from an ``rrx_clock_mux`` that selects ``smp_clk`` or ``ring_clk`` in functional mode and ``core_clk`` while ``scan_mode`` is high, so in ``shift`` every register runs on the test clock. ``clk_half`` is made by the divider inside ``rrx_output_port`` and is described with the data path. The three pad clocks are asynchronous to each other, and every signal that passes between them goes through ``rrx_sync`` or is held stable under a synchronized qualifier, as listed under the handshake below.

Resets
------

Every flop has an asynchronous active-low reset. ``rst_n`` clears both stages of every ``rrx_reset_sync``, so it asserts every domain and every lane's ``rst_lane_n[l]`` at once, also while the clocks are stopped. Each domain leaves reset through its own ``rrx_reset_sync`` on its own clock, so the domains are released in their own time.

.. list-table:: Reset nets
   :header-rows: 1

   * - net
     - clock
     - formed from
     - resets
   * - ``rst_core_n``
     - ``clk_core``
     - ``rst_n`` through ``rrx_reset_sync``
     - registers, handshake core side, sequencer, context store, frame units, output port, FIFO read side, status and broadcast stages
   * - ``rst_sample_n``
     - ``clk_sample``
     - ``rst_n`` through ``rrx_reset_sync``
     - DDR capture and FIFO write side
   * - ``rst_ring_n``
     - ``clk_ring``
     - ``rst_n`` through ``rrx_reset_sync``
     - ring node and the handshake ring side
   * - ``rst_lane_n[l]``
     - ``clk_core``
     - ``rst_n`` through the lane's own ``rrx_reset_sync``, and the lane's soft reset flop
     - lane ``l``

Soft resets
~~~~~~~~~~~

The soft reset bits of ``CONTROL`` are plain registers. Each one is retimed by a flop of its own on ``clk_core`` (reset by ``rst_core_n`` to the asserted state) that can be placed near the logic it resets, so a soft reset acts one cycle after the write that sets or clears its bit and lasts for as long as the bit is 1.

- A lane soft reset reaches the lane on its asynchronous reset pin: ``rst_lane_n[l] = lane_sync_n[l] & (release[l] | scan_mode)``, where ``lane_sync_n[l]`` is the output of the lane's own reset synchronizer and also resets its release flop. A second release flop, reset by ``rst_core_n``, gives ``lane_reset[l]`` to the chip's own logic, so that the flop at the lane's port corner drives only the lane's pin. It asserts one cycle after ``CONTROL[l]`` is set and releases synchronously one cycle after it is cleared. The same level (``lane_reset[l]``) goes to the lane's frame unit as ``write_reset`` and to the sequencer, which clears the lane's session-valid bit and stops waiting for it.
- The sample-path soft reset (``sample_reset``) and the output-port soft reset (``output_reset``) are levels. The FIFO clears both of its pointers from the sample-path level with its own handshake, and the output port and every frame unit's read side take the output-port level as a synchronous clear. Neither changes a reset net.

After a chip reset every release flop loads 1 at the first ``clk_core`` edge after its synchronizer releases, so a lane leaves reset one cycle after the rest of the core domain. The lane's synchronizer and the core's can resolve the release of ``rst_n`` one cycle apart, so in silicon the lag is zero to two cycles, and ``lane_reset[l]`` can fall one cycle before or after the lane leaves reset. Nothing depends on it, because a lane stays frozen from reset until a restore loads it, and a restore needs a slot strobe after a schedule write.

Each lane's synchronizer, release flop and the two gates of ``rst_lane_n[l]`` sit beside the lane's ``rst_n`` pin. The lane asks for ``rst_n`` 5.26 ns ahead of its clock, and a reset taken from the core's reset tree arrived about 3.3 ns too late at the slow corner (run brno_rrx_cts_1). The placement stage moves the whole cone, traced back from the pin, because the two unnamed gates left behind by global placement made the release cross 1.7 mm of wire and its slack depend on repair (run brno_rrx_place_14).

Scan mode
~~~~~~~~~

Inside ``rrx_reset_sync`` the synchronized reset is bypassed by the ``rst_n`` pin while ``scan_mode`` is high. The lane resets are ORed with ``scan_mode`` for the same reason, so that shifting the soft reset flops cannot reset a lane's chains. ``scan_mode`` is static in every mode.

What the rest sees
~~~~~~~~~~~~~~~~~~

- Core domain in reset: the ring node refuses every access for part 2 (see below), the FIFO read side is held, and every lane is held in reset.
- Ring domain in reset: ``ring_dout`` is low, no request reaches the core, and packets arriving are lost. The node takes a start bit from the first edge after the release.
- Sample domain in reset: nothing is written into the FIFO.

Configuration ring node
-----------------------

The node is a line of 56 flops on ``clk_ring``. Stage 0 samples ``ring_din`` and stage 55 drives ``ring_dout``, so every bit that passes leaves exactly 56 cycles after it arrived. A packet for another part, and any reply, passes through unchanged. A packet for part 2 is answered in place: at a fixed edge the node overwrites its op, refused and data bits in the stages that hold them, and the packet then leaves as the reply.

We count ring edges from the edge at which the start bit is sampled (edge 0). Bit ``b`` of the packet (bit 47 is the start bit) is sampled at edge ``47 - b`` and sits in stage ``e - 47 + b`` after edge ``e``.

Framing
~~~~~~~

A counter tracks the position in the current packet and the 16-bit gap after it.

.. list-table::
   :header-rows: 1

   * - mode
     - entered
     - stage 0 takes
     - left
   * - ``IDLE``
     - reset, end of a gap
     - ``ring_din``
     - a 1 (start bit), to ``GOOD``
   * - ``GOOD``
     - start bit
     - ``ring_din`` for bits 46 to 0, zero in the gap
     - end of the 16-bit gap (edge 63), to ``IDLE``
   * - ``LOST``
     - a 1 during a gap
     - zero
     - end of its own 16-bit gap, to ``IDLE``

A 1 during the 16 bits after a packet starts a packet that came too early. The node blanks it, so nothing of it leaves, makes no access for it, and counts its own 16-bit gap after its last bit, so a further packet that follows it too closely is lost as well.

The node leaves reset in ``IDLE``, so a packet whose start bit arrives in the first cycle after the release is taken. A packet that is in flight when the ring domain leaves reset cannot be told from a new one, and its tail would be read as a packet. The ring master must therefore keep the line idle across the release of ``rst_n``. Every packet that arrives while ``rst_n`` is low is lost anyway.

Request
~~~~~~~

At edge 48 the whole packet is in stages 47 to 0. The packet is ours when ``part`` (stages 46 to 43) is 2 and ``op`` bit 42 is 0 (a read or a write). Then the node:

- raises ``request`` if the core is ready (``core_ready`` as synchronized into ``clk_ring``) and the previous handshake has ended (``request`` and ``acknowledge`` both low), and with it loads a 41-bit hold register (a clock-gated group) with the write flag, the address and the data,
- starts a 3-bit timer that fires the reply load at edge 56, whether or not it raised ``request``.

At edge 56 bit ``b`` moves into stage ``b + 9``. The node sets op bit 42 (stage 51), so a read becomes a read reply and a write a write reply, writes ``refused`` into stage 49, and for a read replaces the data in stages 40 to 9. ``request`` falls at the same edge.

- The access counts as done when ``acknowledge`` is high at edge 56. The reply then carries the core's ``reply_refused`` and, for a read that was not refused, its ``reply_data``.
- Otherwise the reply is refused, and a read returns zero. This covers a core domain in reset, for which no request is raised at all.
- A write reply always carries the write data.

Bit 42 leaves at edge 60, so edge 56 keeps four cycles in hand on top of the budget below.

Handshake
~~~~~~~~~

The handshake is four-phase. ``request`` and the hold register are ``clk_ring`` flops, and ``acknowledge`` with the 33-bit reply register are ``clk_core`` flops.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - ``request``
     - ring, core
     - ``rrx_sync``
   * - ``acknowledge``
     - core, ring
     - ``rrx_sync``
   * - ``core_ready`` (a flop that rises one cycle after ``rst_core_n``)
     - core, ring
     - ``rrx_sync``
   * - hold register (write flag, address, data)
     - ring, core
     - qualified: taken by core flops whose enable follows ``request`` through its synchronizer, and stable from edge 48 until ``request`` falls
   * - reply register (refused, data)
     - core, ring
     - qualified: loaded into the line at edge 56 only with ``acknowledge`` high through its synchronizer, and stable from before ``acknowledge`` rises until ``request`` falls

On the core side the bridge sees the synchronized request, takes the address and the write flag into its own flops and pulses ``access_valid`` for one cycle. The register file answers with ``access_done``, in the same cycle for every register and later for a context command. The bridge then loads the reply register and raises ``acknowledge``, and lowers it once the synchronized request has fallen. The write data goes from the hold register straight to the enabled register inputs, two or more core cycles after it settled.

.. list-table:: Worst-case handshake (edge 48 is when ``request`` rises)
   :header-rows: 1

   * - step
     - worst case after edge 48
   * - ``request`` through the synchronizer, one extra cycle for a metastable first stage
     - 3 core cycles
   * - ``access_valid``
     - 4 core cycles
   * - ``access_done``, ordinary register
     - 4 core cycles
   * - ``access_done``, context command
     - 4 + H core cycles, H the host port latency
   * - ``acknowledge`` rises
     - 5 + H core cycles
   * - ``acknowledge`` seen in ``clk_ring``
     - first ring edge after it rises, plus two edges
   * - reply loaded
     - edge 56

For an ordinary register ``acknowledge`` rises within 43 ns, is sampled at edge 49 (50 if metastable) and is seen from edge 51 at the latest, five edges before it is needed. For ``acknowledge`` to be seen at edge 56 it must rise at most 500 ns after edge 48, so 5 + H must stay below 58 core cycles. The context store must therefore answer a host request within H = 50 cycles, with or without a swap in progress. Its host port waits at most three cycles for its bank phase and then takes about six, so at two and three lanes the bound holds with room to spare. At four lanes the host has no bank phase during a swap and waits for the swap to end, which breaks the bound. The return to zero ends within four ring cycles after edge 56, long before the earliest next request at edge 112 (48 bits, a 16-bit gap and 48 bits).

Refusal while the core domain is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_ready`` is a core flop that is cleared by ``rst_core_n`` and set at the first edge after it. In ``clk_ring`` it passes through ``rrx_sync``. An access whose edge 48 finds it low is refused without a request, so a core domain that leaves reset while the reply is being formed can never carry out a write that the reply calls refused. An access is therefore carried out when its edge 48 falls at least three ring cycles after the core domain left reset. A request raised before a chip reset disappears with it, because ``rst_n`` clears both sides.

Register file
-------------

The registers and fields are those of the interface note. The file decodes ``access_address`` from the bridge's flops, so a write takes effect at the edge that ends the ``access_valid`` cycle, and a read is taken from the registers' values in that cycle.

- Addresses outside the map, including the counters of lanes at or above ``LANES``, are refused. A refused read returns zero.
- Writes to read-only registers and to reserved bits are ignored, and are not refused. ``CTX_CMD`` reads as zero.
- ``FLAGS``: a bit written with 1 is cleared, and a flag raised in the same cycle stays set.
- ``NEW_SESSION``: a bit written with 1 is set. ``new_session_clear`` from the first save of a session clears it, and ``new_session_set`` from the sequencer sets it again when a save was cut. A set from either side wins over a clear in the same cycle, because the session then has to start afresh.
- ``SCHEDULE`` drives the sequencer's ``schedule[8*LANES-3:0]`` (``[21:0]`` at three lanes) with its reserved bits zero. The sequencer samples it at the strobe.
- ``FRAME_CONFIG[1:0]`` is the frame units' marker tolerance.
- The counters count one-cycle pulses from the frame units (``frame_ok``, ``frame_bad``, ``drop_full``, ``drop_slot``) and ``swap_done`` from the sequencer, and wrap at 16 bits. ``frame_bad``, ``drop_full`` and ``drop_slot`` also set their ``FLAGS`` bits. ``duplicate``, ``ctx_refused`` and ``strobe_ignored`` come from the sequencer and ``fifo_overflow`` from the FIFO. Each 16-bit counter sits behind its own clock gate enabled by its pulse.

Host context port
~~~~~~~~~~~~~~~~~

A write of 1 or 2 to ``CTX_CMD`` pulses ``host_req`` for one cycle, with ``host_we`` (1 for a write), ``host_session`` and ``host_word`` from ``CTX_ADDR`` and ``host_wdata`` from ``CTX_DATA_HI`` and ``CTX_DATA_LO``. These fields hold until the one-cycle ``host_done``, and the access, with its ring reply, ends in that cycle. The store takes a request on ``host_req`` alone, so a level held until ``host_done`` would start a second access. ``host_refused`` with ``host_done`` makes the reply refused. The data of a read that is not refused is loaded into ``CTX_DATA_LO`` and ``CTX_DATA_HI`` with ``host_done``. Because ring accesses never overlap, no ring write to the data registers can meet that load. Any other ``CTX_CMD`` value is refused and makes no store access.

Status port and broadcast
-------------------------

``status[2:0]`` are the sequencer's registered copies of the lanes' ``frozen`` outputs (``frozen_flags``, also read in ``STATE``), ``status[3]`` is the sequencer's ``swap_busy`` and ``status[4]`` is the OR of every ``FLAGS`` bit, all registered once more in ``brno_rrx_core`` near the north pads. Every status bit takes the same extra cycle, so the swap length measured at the port is unchanged. With ``LANES = 2``, ``status[2]`` is low.

The sample bus from the FIFO (``smp_valid``, ``smp_i``, ``smp_q``) is registered again once per lane, so each copy can be placed at its lane's port corner and the long broadcast wires get a cycle of their own. The lanes therefore see each sample one cycle later than the FIFO delivers it. Other lane inputs come from registers of their own units.

Chip-level wiring
-----------------

Most nets join ports of the same name. These are the connections that are not obvious from the names.

.. list-table::
   :header-rows: 1

   * - destination
     - source
   * - lane ``l`` ``rst_n``
     - ``rst_lane_n[l]``
   * - lane ``l`` ``smp_valid``, ``smp_i``, ``smp_q``
     - the lane's copy of the FIFO outputs
   * - frame unit ``l`` ``write_reset``, ``read_reset``
     - ``lane_reset[l]``, ``output_reset``
   * - frame unit ``l`` ``session``, ``session_load``
     - sequencer ``label_session[5l+4:5l]``, ``label_load[l]``
   * - frame unit ``marker_tolerance``
     - ``FRAME_CONFIG[1:0]``
   * - FIFO ``soft_reset``, output port ``soft_reset``
     - ``sample_reset``, ``output_reset``
   * - capture ``clear``
     - FIFO ``write_clear``
   * - sequencer ``slot_strobe``
     - the pad, unsynchronized (the sequencer has its own ``rrx_sync``)
   * - sequencer ``lane_in_reset``
     - ``lane_reset``
   * - ``STATE`` frozen flags, ``status[2:0]``
     - sequencer ``frozen_flags``
   * - ``FLAGS`` pulses
     - ``duplicate``, ``strobe_ignored``, ``swap_done`` from the sequencer, ``ctx_refused`` from the store, ``fifo_overflow`` from the FIFO, ``frame_bad``, ``drop_full``, ``drop_slot`` from the frame units

Scan
----

Scan is inserted after synthesis. Chip chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of lane 0, 1 and 2 and then half of the chip-level registers to ``scan_out[k]``. The RTL already holds the lanes' part: ``scan_in[k]`` drives lane 0, and the ``scan_out[k]`` of each lane is registered in a ``clk_core`` link flop (``scan_link``) that drives the next lane's ``scan_in[k]``, or ``scan_out[k]`` after lane 2. Insertion stitches the chip's own scan flops between the last link flop and the ``scan_out`` pad, so only the pads' inputs are rewired after synthesis. The link flops are there because each lane's port budget leaves no time for the wire from one lane's scan output to the next lane's scan input. Every clock gate takes ``scan_en`` as its test enable. No chain may end on the first stage of a synchronizer.

Size and timing
---------------

Synthesized alone with Yosys and ABC against the slow Liberty (1.08 V, 125 C), the control logic at ``LANES = 3`` maps to about 1,860 cells, against the 1,500 we planned.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
   * - ``rrx_registers`` with 13 counters
     - 1,475
     - 355
   * - ``rrx_ring_node``
     - 276
     - 112
   * - ``rrx_ring_bridge``
     - 73
     - 52
   * - ``rrx_clocks_resets``
     - 37
     - 11

Most of the excess is in the register file, whose 13 counters, 64 context data bits and 32 ``NEW_SESSION`` bits alone take 304 flops. The broadcast and status stages add 21 x ``LANES`` + 5 flops in ``brno_rrx_core``. The longest core path is the read multiplexer from the address flops to the reply register, about 3.2 ns of logic before placement. The ring node runs at 100 ns and has no critical path. The paths between the ring and core domains are bounded by the handshake and are constrained with a maximum delay of one core period.

Synthesized the same way, the whole of ``brno_rrx_core`` with every chip-level unit as it now stands and the lanes left out maps to 9,498 cells (2,862 of them flip-flops, about 224,000 um2 before scan), against the 12,000 planned for the chip level.

Module ports
------------

.. list-table:: ``rrx_clocks_resets`` (parameter ``LANES``)
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``core_clk``, ``smp_clk``, ``ring_clk``
     - in
     - from the pads
   * - ``rst_n``, ``scan_mode``
     - in
     - from the pads
   * - ``lane_soft_reset[LANES-1:0]``, ``sample_soft_reset``, ``output_soft_reset``
     - in
     - ``CONTROL`` bits
   * - ``clk_core``, ``clk_sample``, ``clk_ring``
     - out
     - domain clocks
   * - ``rst_core_n``, ``rst_sample_n``, ``rst_ring_n``
     - out
     - synchronized resets
   * - ``rst_lane_n[LANES-1:0]``
     - out
     - lane reset pins
   * - ``lane_reset[LANES-1:0]``, ``sample_reset``, ``output_reset``
     - out
     - retimed soft reset levels in ``clk_core``

.. list-table:: ``rrx_ring_node``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - ``clk_ring``, ``rst_ring_n``, clock gate test enable
   * - ``ring_din``, ``ring_dout``
     - in, out
     - ring pads
   * - ``request``
     - out
     - raised at edge 48, lowered at edge 56
   * - ``request_write``, ``request_address[7:0]``, ``request_data[31:0]``
     - out
     - hold register
   * - ``acknowledge``, ``core_ready``
     - in
     - synchronized into ``clk_ring``
   * - ``reply_refused``, ``reply_data[31:0]``
     - in
     - the bridge's reply register

.. list-table:: ``rrx_ring_bridge``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk_ring``, ``rst_ring_n``, ``clk_core``, ``rst_core_n``, ``scan_en``
     - in
     - both domains
   * - ``request``, ``request_write``, ``request_address[7:0]``
     - in
     - from the node
   * - ``acknowledge_ring``, ``core_ready_ring``
     - out
     - synchronized into ``clk_ring``
   * - ``access_valid``, ``access_write``, ``access_address[7:0]``
     - out
     - one access, ``access_valid`` for one cycle
   * - ``access_done``, ``access_refused``, ``access_rdata[31:0]``
     - in
     - from the register file
   * - ``reply_refused``, ``reply_data[31:0]``
     - out
     - reply register

.. list-table:: ``rrx_registers`` (parameter ``LANES``)
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - ``clk_core``, ``rst_core_n``, clock gate test enable
   * - ``access_valid``, ``access_write``, ``access_address[7:0]``, ``access_wdata[31:0]``
     - in
     - from the bridge, ``access_wdata`` from the node's hold register
   * - ``access_done``, ``access_refused``, ``access_rdata[31:0]``
     - out
     - to the bridge
   * - ``lane_soft_reset[LANES-1:0]``, ``sample_soft_reset``, ``output_soft_reset``
     - out
     - ``CONTROL``
   * - ``frame_tolerance[1:0]``, ``schedule[8*LANES-3:0]``, ``new_session[31:0]``
     - out
     - ``FRAME_CONFIG``, ``SCHEDULE``, ``NEW_SESSION``
   * - ``new_session_clear[31:0]``, ``new_session_set[31:0]``
     - in
     - from the sequencer
   * - ``host_req``, ``host_we``, ``host_session[4:0]``, ``host_word[4:0]``, ``host_wdata[63:0]``
     - out
     - host context request, ``host_req`` for one cycle
   * - ``host_done``, ``host_refused``, ``host_rdata[63:0]``
     - in
     - host context answer
   * - ``lane_session[5*LANES-1:0]``, ``lane_valid[LANES-1:0]``, ``lane_frozen[LANES-1:0]``, ``swap_busy``
     - in
     - for ``STATE``
   * - ``duplicate``, ``ctx_refused``, ``fifo_overflow``, ``strobe_ignored``, ``swap_done``
     - in
     - one-cycle pulses
   * - ``frame_ok``, ``frame_bad``, ``drop_full``, ``drop_slot`` (each ``[LANES-1:0]``)
     - in
     - one-cycle pulses per lane
   * - ``attention``
     - out
     - some ``FLAGS`` bit is set

.. list-table:: ``rrx_event_counter``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - ``clk_core``, ``rst_core_n``, clock gate test enable
   * - ``event_pulse``
     - in
     - count one
   * - ``value[15:0]``
     - out
     - wrapping count

``brno_rrx_core`` (parameter ``LANES``, default 3) has exactly the chip ports of the interface note, with the same names and directions.

Verification
------------

The unit testbench ``tests/unit/control/control_tb.v`` runs the node, the bridge, the register file and the resets together in Icarus (``tests/unit/control/run.sh``), with a ring master and monitor on ``ring_clk`` and a model of the host context port. Every reply is compared with the expected packet and its first bit with the 56-cycle latency.

.. list-table::
   :header-rows: 1

   * - case
     - checks
   * - pass-through
     - packets for other parts and replies leave unchanged, with no access
   * - own read and write
     - ID, ``FRAME_CONFIG``, ``SCHEDULE`` masking, ``CTX_ADDR``, data registers, writes to read-only registers ignored
   * - refused address
     - 0x07, 0x13, 0x21, 0xFF, 0x0C, 0x17 refused, a refused read returns zero
   * - early packet
     - packets with 15 and 0 idle bits before them are lost, the ones after a full gap are answered
   * - core domain in reset
     - accesses refused, pass-through goes on, a write whose core leaves reset during its reply stays refused, the first access after the release is carried out
   * - chip reset in mid-packet
     - a packet whose tail arrives in reset is lost and makes no access, a reply in flight is cut
   * - ring and sample domains alone
     - ``ring_dout`` low and no access while the ring domain is in reset, a packet whose start bit is taken at the first edge after the release is answered, sample reset released on its own clock
   * - registers
     - ``FLAGS`` set-wins, ``NEW_SESSION`` set and clear and set-wins, ``STATE``, counters and their wrap, soft reset levels and lane reset pins, scan bypass
   * - context port
     - write, read, refused write leaves the store unchanged and sets ``ctx_refused``, bad commands, a store answer at the 50-cycle bound

The integration testbench ``tests/unit/control/chip_ring_tb.v`` (``run.sh chip``) drives the ring through the pads of ``brno_rrx`` with every unit in place. It checks the 56-cycle latency at the pads, a context word written and read back through the store, a swap seen in ``STATE``, ``SWAP_COUNT`` and ``status``, a refused context write with its flag and ``status[4]``, and a lane soft reset.
