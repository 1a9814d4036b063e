Swap sequencer and context store
================================

At every slot strobe the swap sequencer ``rrx_swap_sequencer`` freezes the lanes that hold a valid session, lets each one save its 24 loop-state words as soon as it is frozen, waits until every save request has been issued, sets the session-valid bits from the new schedule, restores the 32 words of each new session and releases the lanes together. The context store ``rrx_context_store`` holds the 32 sessions in four 256x64 banks. Each lane has one request bus and one read bus, the host reaches the banks through the register file, and every requester has its own fixed phase of the banks, so no request ever waits for another. The cycle model is ``model/swap.py``, the protocol models are ``model/murphi/swap_messages.m`` and ``model/murphi/context_pipeline.m``, and the unit testbench is in ``tests/unit/swap``.

Sequencer
---------

The strobe passes through ``rrx_sync`` and an edge register, so a rising edge of ``slot_strobe`` is seen three or four cycles after it arrives. The sequencer then samples ``SCHEDULE`` once. A schedule that names one session for two enabled lanes raises the ``duplicate`` pulse and starts nothing. Otherwise the schedule and the lanes' current sessions are copied into snapshot registers, ``swap_busy`` rises and every ``freeze_req`` goes high.

.. list-table:: Sequencer states
   :header-rows: 1

   * - state
     - what happens
     - leaves when
   * - ``IDLE``
     - lanes with a valid session run, every other lane is held frozen
     - a strobe with a schedule that names no session twice
   * - ``SAVE``
     - each participating lane gets ``ctx_save`` in the cycle after the sequencer sees its ``frozen``, and its save counts as done at its ``ctx_done``
     - every participating lane has finished its save or has gone into reset
   * - ``RESTORE``
     - at entry every lane's session-valid bit and session are loaded from the snapshot (valid only if enabled and out of reset), then each such lane gets ``ctx_restore`` and ``ctx_new`` once it shows ``frozen``
     - every lane that was to restore has sent ``ctx_done`` or has gone into reset
   * - ``RELEASE``
     - ``freeze_req`` falls for the lanes with a valid session
     - every released lane has lowered ``frozen`` (lanes in reset are not waited for); ``swap_busy`` falls and ``swap_done`` pulses

The participating lanes are those with a valid session and out of reset at the strobe. A lane that goes into reset during the swap is dropped from every wait, and its session-valid bit clears. ``freeze_req`` stays high for every lane without a valid session, so an idle lane or a lane leaving reset stays frozen until a restore has loaded it. A strobe seen in any state but ``IDLE`` raises ``strobe_ignored`` and changes nothing. A strobe with an all-idle schedule while no lane runs is still a swap and counts in ``SWAP_COUNT``.

The sequencer sends the register file one pulse on ``new_session_clear`` for each session whose save has finished, and one pulse on ``new_session_set`` for each session whose save was cut short by a lane reset. ``ctx_new`` is the session's ``NEW_SESSION`` bit, set also when this swap cut the session's save and cleared when this swap saved it, because the register file shows its own update only a cycle or two after the pulse.

Bank phases
-----------

The phase counter ``phase`` runs freely from reset. Lane ``L`` gets ``ctx_slot = (phase + L) mod 4``, the bank that its request registered at the end of this cycle may address, and the host takes the phase that no lane has. With three lanes the table repeats every four cycles.

.. list-table:: Bank addressed by a request registered at the end of the cycle
   :header-rows: 1

   * - ``phase``
     - lane 0
     - lane 1
     - lane 2
     - host
   * - 0
     - 0
     - 1
     - 2
     - 3
   * - 1
     - 1
     - 2
     - 3
     - 0
   * - 2
     - 2
     - 3
     - 0
     - 1
   * - 3
     - 3
     - 0
     - 1
     - 2

All requesters take the same three edges from their request register to the SRAM, so the phases stay apart at every bank and a bank sees its requests in the order they were issued. Every bank's request stage selects requester ``(bank - phase + 2) mod 4`` with one 4:1 select, and every read stage selects the bank from the word's two low bits. Each bank keeps its own copy of the phase counter (``bank_phase``, loaded with the next value of ``phase``, so equal to it in every cycle) beside its select, because a single counter driving the select lines of all four banks across the core missed the cycle by 3 ns after global routing. With two lanes the host keeps phase 2 and phase 3 stays unused. With four lanes the host shares lane 0's phase and issues only while no swap is in progress, because lanes request only during a swap.

Word ``w`` of session ``s`` lives in bank ``w mod 4`` at address ``8s + w/4``, so the request buses carry the address as ``{session, word[4:2]}``. A session's words 0 to 7 are the host's set-up words and words 8 to 31 the lane's loop state, so a save writes six words in each bank and a restore reads eight. In any cycle the lane's slot bank holds a word that it has not sent yet, so a save takes exactly 24 cycles and a restore 32.

Context read pipeline
---------------------

A read takes six edges from the lane's request register to ``ctx_rdata`` registered in the lane, from every bank alike, with no multicycle path. Each stage has at most one 4:1 select in front of it, and each long wire between the lanes' port corners and the bank channels has a cycle to itself.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
     - instance
     - location
   * - 0
     - ``ctx_req``, ``ctx_we``, ``ctx_word``, ``ctx_wdata``
     - lane
     - lane output
   * - 1
     - lane request stage: ``request_valid``, ``request_write``, ``request_address``, ``request_bank``, ``request_data``
     - ``context_store/lane[L].port``
     - at the lane's port corner
   * - 2
     - bank request stage: ``bank_enable``, ``bank_write``, ``bank_address``, ``bank_data``, after the requester select
     - ``context_store/bank[B].bank``
     - beside the bank's pin edge, in its channel
   * - 3
     - the SRAM captures the address
     - ``context_store/bank[B].bank/sram``
     - bank
   * - 4
     - bank read register ``read_data`` (nothing else in this cycle, since the SRAM's access takes 5.3 ns slow)
     - ``context_store/bank[B].bank/sram``
     - beside the bank
   * - 5
     - lane read stage: ``ctx_rvalid``, ``ctx_rword``, ``ctx_rdata``, after the bank select
     - ``context_store/lane[L].port``
     - at the lane's port corner
   * - 6
     - ``ctx_rdata`` registered
     - lane
     - lane input

The read tag (valid and word) travels with each read in three registers beside the lane request stage (edges 2 to 4), so the read stage needs no phase arithmetic. On the host path the register file's own registers hold the access until ``host_done``, ``context_store/host`` keeps a pending flag and the host request stage (edge 1), the bank stages are shared, and ``host_rdata`` comes straight from the bank read registers after edge 4.

Swap length
-----------

The length is counted as the testbench measures it, from the last rising edge of a participating lane's frozen flag to the falling edge of ``swap_busy``. Both reach the status port through one more register each, so the count is the same there. The lane timing below is that of the lane port rules at their fastest: the first save request in the cycle after ``ctx_save``, ``ctx_done`` together with the last save request and with the last restore load, and one input register on ``freeze_req``. Every cycle that a lane adds to these adds one cycle to the swap.

.. list-table:: Swap from the last lane's freeze (edge F, the lane raises ``frozen``)
   :header-rows: 1

   * - edge
     - event
   * - F + 1
     - sequencer registers ``ctx_save`` and its copy of the frozen flag (the count starts)
   * - F + 2 to F + 26
     - lane starts its save and registers 24 write requests, ``ctx_done`` with the last
   * - F + 27
     - save counted as done, ``new_session_clear`` pulse
   * - F + 28
     - barrier: state ``RESTORE``, session-valid bits loaded
   * - F + 29
     - ``ctx_restore`` and ``ctx_new`` registered
   * - F + 30 to F + 62
     - lane starts its restore and registers 32 read requests
   * - F + 68
     - last word registered in the lane (edge 6 of the last read), ``ctx_done``
   * - F + 69 to F + 70
     - restore counted as done, then release (``freeze_req`` falls)
   * - F + 71 to F + 72
     - lane registers ``freeze_req`` and lowers ``frozen``
   * - F + 73
     - sequencer sees every released lane running, ``swap_busy`` falls

The swap takes 72 cycles (613 ns) against the specification's 117 cycles (996 ns), whatever the freeze times of the other lanes, because every earlier lane's save ends before the last one's. ``model/swap.py`` gives the same 72 cycles for the freeze-delay sets of the unit testbench, and the testbench measures 72 on the RTL. The 45 cycles of margin cover a lane that is up to 45 cycles slower to start or end its save and restore than the fastest lane the port rules allow.

Host port
---------

The register file drives one access at a time. ``host_req`` is a one-cycle start, and ``host_we``, ``host_session``, ``host_word`` and ``host_wdata`` must hold until ``host_done``. The access waits in ``pending`` for the host's phase, which comes 1 to 4 cycles after ``host_req``. In that cycle a write is refused when its session is valid on a lane, or when a swap is in progress and the session was valid on a lane at the strobe or is named by the snapshot of the new schedule. ``host_done`` then pulses one cycle later with ``host_refused`` (and ``ctx_refused`` for ``FLAGS``). An accepted write reaches its SRAM two edges after the issue. An accepted read, which is never refused, returns its word on ``host_rdata`` in the cycle of ``host_done``, four cycles after the issue, and the register file must take it then. So ``host_done`` comes 2 to 5 cycles after ``host_req`` for a refusal and 5 to 8 cycles after it otherwise.

The lock is checked in the cycle of the issue and not when the access is taken, so a strobe during the wait is seen. A write that passes the check before the strobe reaches its SRAM at least five cycles ahead of the first restore read that the swap could issue. A read during a save returns the word from before or after that save wrote it, since every SRAM access writes or reads a whole 64-bit word.

Port lists
----------

Every module has ``LANES`` (3 by default). The code is written for 2 to 4 lanes, and only 3 is tested.

.. list-table:: ``rrx_swap_sequencer``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - ``clk_core``, core reset, clock-gate test enable
   * - ``slot_strobe``
     - in
     - asynchronous strobe pin
   * - ``schedule[8*LANES-3:0]``
     - in
     - ``SCHEDULE`` register
   * - ``new_session[31:0]``
     - in
     - ``NEW_SESSION`` register
   * - ``new_session_clear[31:0]``, ``new_session_set[31:0]``
     - out
     - one-cycle pulses to ``NEW_SESSION``: save finished, save cut by a lane reset
   * - ``lane_in_reset[LANES-1:0]``
     - in
     - lane soft resets from ``CONTROL``
   * - ``freeze_req``, ``ctx_save``, ``ctx_restore``, ``ctx_new`` (``[LANES-1:0]``)
     - out
     - to the lanes
   * - ``frozen``, ``ctx_done`` (``[LANES-1:0]``)
     - in
     - from the lanes
   * - ``ctx_slot[2*LANES-1:0]``
     - out
     - each lane's bank for the cycle
   * - ``phase[1:0]``
     - out
     - bank phase for the store
   * - ``lock_session[4:0]``, ``lock_hit``
     - in, out
     - host lock check (``lock_hit`` is combinational)
   * - ``lane_session[5*LANES-1:0]``, ``lane_valid[LANES-1:0]``
     - out
     - ``STATE``, the store's request addresses, each frame unit's session number
   * - ``swap_busy``, ``frozen_flags[LANES-1:0]``
     - out
     - ``STATE`` and ``status[3:0]``
   * - ``duplicate``, ``strobe_ignored``, ``swap_done``
     - out
     - one-cycle pulses for ``FLAGS`` and ``SWAP_COUNT``

.. list-table:: ``rrx_context_store``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - ``clk_core``, core reset, clock-gate test enable
   * - ``phase[1:0]``, ``swap_busy``, ``lane_session[5*LANES-1:0]``
     - in
     - from the sequencer
   * - ``ctx_req``, ``ctx_we`` (``[LANES-1:0]``), ``ctx_word[5*LANES-1:0]``, ``ctx_wdata[64*LANES-1:0]``
     - in
     - lane request buses
   * - ``ctx_rvalid[LANES-1:0]``, ``ctx_rword[5*LANES-1:0]``, ``ctx_rdata[64*LANES-1:0]``
     - out
     - lane read buses, from the lane read stages
   * - ``host_req``, ``host_we``, ``host_session[4:0]``, ``host_word[4:0]``, ``host_wdata[63:0]``
     - in
     - register-file access
   * - ``host_done``, ``host_refused``, ``host_rdata[63:0]``, ``ctx_refused``
     - out
     - access result, ``ctx_refused`` pulse for ``FLAGS``
   * - ``lock_session[4:0]``, ``lock_hit``
     - out, in
     - host lock check in the sequencer

.. list-table:: Parts of the store
   :header-rows: 1

   * - module
     - ports besides ``clk``, ``rst_n``, ``scan_en``
   * - ``rrx_context_lane_port``
     - in ``session[4:0]``, the lane's ``ctx_req``, ``ctx_we``, ``ctx_word``, ``ctx_wdata``, ``bank_read_data[255:0]``; out ``ctx_rvalid``, ``ctx_rword``, ``ctx_rdata``, ``request_valid``, ``request_write``, ``request_address[7:0]``, ``request_data[63:0]``
   * - ``rrx_context_bank`` (``BANK`` 0 to 3)
     - in ``phase``, every lane's ``request_*`` buses, the host's ``request_*`` bus; out ``read_data[63:0]`` (bank read register)
   * - ``rrx_context_host_port`` (no ``scan_en``)
     - in ``phase``, ``swap_busy``, the register-file access, ``lock_hit``, ``bank_read_data[255:0]``; out ``host_done``, ``host_refused``, ``host_rdata``, ``lock_session``, ``request_valid``, ``request_write``, ``request_address``, ``request_data``

Model checking
--------------

We model-checked the protocol in Murphi (rumur 2025.02.02, C compiled with ``-O2 -mcx16``, four threads) at the smallest size at which requests collide: two lanes and the host on three banks, three sessions, so one is always parked in the store, and three words a session (one set-up word and two loop words, one in each bank). Data is a bit a word that says whether a copy equals the last save or the last accepted host write, and fields that no later step reads are undefined.

- ``swap_messages.m`` has the messages between the sequencer, the lanes, the store and the register file. A command or a done that a state does not expect is an error. The store applies a request when it is issued, which the pipeline model justifies. It checks one lane per session, that a running lane owns its session, that restores return the last save or host write, ``ctx_new`` against the session's flag, and that every swap can end.
- ``context_pipeline.m`` steps every register of the sequencer, the lanes, the store stages and the register file's flag update once a clock edge, with the bank-phase table and no stalls or bypasses beyond the ``ctx_new`` bypass above. It checks the same data and ownership, that every request meets its bank in its phase, that read data reaches the lane that asked, and that every swap ends within 40 cycles.

.. list-table:: Results (``make model``)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``swap_messages.m``
     - 859,616
     - 15,500,124
     - 81 s
     - no error
   * - ``context_pipeline.m``
     - 447,458
     - 17,417,406
     - 53 s
     - no error

To stay under five minutes the models leave out some cases. In ``swap_messages.m`` only lane 1 is ever reset (with both lanes reset, liveness checking of 10 million states ran past five minutes), and it has no host reads, since every SRAM access reads or writes a whole word, and host writes go to the set-up word only, under the same lock as every word. ``context_pipeline.m`` has no lane resets, no host reads and no host writes to loop words. A lane there freezes at most one cycle after it sees ``freeze_req``, so that a fixed bound can stand for the liveness check, which ran past five minutes on this model. Both models assume that a soft reset outlasts the requests that its lane has in flight, which holds because one takes two ring writes.

Findings
~~~~~~~~

Each rule below has a constant in the models. ``make model-findings`` builds each model again with one rule set false and requires a counterexample. Each counterexample comes within 25,000 states and five seconds, and the exact count varies from run to run because the search runs on several threads. The unit testbench case that shows the rule on the RTL is named after its finding.

.. list-table::
   :header-rows: 1

   * - finding
     - what the model found
     - decision
     - testbench case
   * - F1 ``CLEAR_BYPASS``
     - session A is new, runs on lane 1 and moves to lane 0 in the next swap. Lane 1's save ends last, and the restore starts before the register file has cleared A's flag, so lane 0 loads start values over A's saved state
     - ``ctx_new`` also sees the saves and cut saves of this swap
     - rotation swap with freeze delays 0, 7 and 2 behind a two-cycle register file
   * - F2 ``THAW_WAIT``
     - a strobe right after the release finds a lane's frozen flag still high while the lane resumes, and ``ctx_save`` reaches a running lane
     - the swap ends only when every released lane has lowered ``frozen``, which costs two cycles
     - a strobe in the cycle of ``swap_done``, and at every swap end no released lane frozen
   * - F3 ``SKIP_RESET``
     - lane 1 held in reset before it freezes stops every swap, a deadlock
     - a lane in reset leaves every wait at once
     - lane 1 in reset at the strobe
   * - F4 ``TORN_SETS_NEW``
     - a lane reset in the middle of a save leaves words from two saves, and a later restore loads the mixture
     - the sequencer pulses ``new_session_set`` for that session, so its next restore loads start values, in the same swap too
     - lane 1 reset 10 cycles into its save, session restored by lane 2 in that swap
   * - F5 ``HOST_LOCK``
     - a host write to a session that a lane holds changes the store under the lane
     - refuse it, using the valid bits and both snapshots
     - host writes to a live session and to a session of the new schedule during a swap
   * - F6 ``LOCK_AT_ISSUE``
     - with the lock checked when the register file hands over the write, a strobe during its wait for the host phase lets it reach a session that a lane is restoring. It still lands two cycles ahead of the first restore read, so no data was lost in the model
     - check the lock in the cycle of the issue
     - for the top-level testbench: a host write to a session of the new schedule taken one to three cycles before ``status[3]`` rises must be refused or must be seen by the restore
   * - F7 ``REFUSE_DUPLICATE``
     - two lanes run one session
     - refuse the schedule, as the interface says
     - duplicate schedule: no swap, lanes run on
   * - F8 ``VALID_FROM_NEW``
     - a lane scheduled idle keeps its valid bit and saves its stale state over a session that another lane has restored since
     - valid bits come from the new schedule at the barrier, so an idle lane's bit clears
     - idle lane 2 is not saved at the next swap and stays frozen
   * - F9 ``RESTORE_FROZEN``
     - a lane leaving reset raises ``frozen`` a cycle later, and a restore sent at once reaches a lane that is not frozen
     - a restore waits for ``frozen``
     - lane 1 leaves reset 12 cycles before its flag rises, with no save to wait for
   * - F10
     - a restore read issued after a lane's reset returned into the lane's next restore (first run of the message model)
     - no logic, because a soft reset takes two ring writes and the pipeline drains in six cycles
     - for the top-level testbench: lane soft reset in the middle of a restore, released as fast as the ring allows, then a swap onto that lane

Two more rules were decided while writing the models and hold without a switch. The barrier is taken on each saving lane's ``ctx_done`` (last request issued), not on the last write reaching its SRAM, because every requester has the same depth to the banks. And the host sets ``NEW_SESSION`` only for a session that it may write, since the register file does not refuse it.

Verification
------------

``tests/unit/swap/tb_swap.v`` drives the sequencer and the store with three lane stand-ins (``tb_lane.v``) that follow the lane port rules and check them: saves and restores only while frozen, read data only while restoring, and six edges from every read request to its data, which covers every bank from every lane. The register file stand-in applies the flag pulses two cycles late. A reference of the store, updated at each save and accepted host write, is compared with every restore, and ``ctx_new`` with the session's flag as the protocol defines it. The swap length is measured at the sequencer's outputs for six sets of freeze delays and compared with ``model/swap.py``. Icarus cannot run the kit's clock-gate model, so the bench has a functional stand-in for that one cell.

We checked the bench against ten changes to copies of the RTL: each of F1 to F5 and F7 to F9 undone, the read stage selecting the wrong bank, and read data delivered a cycle early. Each one made the bench fail.

Size
----

Yosys with the slow library maps the sequencer and the store, without the lanes, to 2,845 cells (94,980 um2). The SRAM wrappers' read registers take 528 of them, the sequencer 931, the four bank stages 596, the three lane ports 690 and the host port 87. There are 1,234 flip-flops and 11 clock gates. After buffering in a trial placement with OpenROAD (compact, without the chip's 1.2 mm spine wires) the slowest path at the slow corner is an SRAM read into its bank read register, 5.34 ns against 8.05 ns required, and every other path is shorter. The sequencer is the part to trim if the chip needs room. The 64 pulse registers of ``new_session_clear`` and ``new_session_set`` with their decoders take about 420 of its cells, the ``ctx_new`` bypass about 120, and each of the three comparator groups of the lock about 80. Sending each lane's session number with a valid bit in place of the 32-bit pulses would save about 50 registers here, but the register file would then need the decoders.
