Mutant proofs: own formal checks of the six survivors
=====================================================

The mutants check of sign-off leaves three survivors in the chip (9, 22 and 98, run chip_mutants_2) and three in the lane (19, 23 and 99, run rrx_lane_mutants_1). Each had an argument why it changes nothing at the ports, or why the Verilator bench cannot see it, and none had been checked with a formal tool. We gave each one its own SymbiYosys miter. ``make mutant-proofs`` copies ``rtl/`` into ``build/mutant_proofs/copies/`` once for every patch in ``tests/formal/mutants/patches/``, applies the patch with ``patch -F0``, and runs 19 sby tasks one after the other with ``sby -j 1``, and one Yosys script on two inputs. The runs below used the ``rtl/`` of commit e3743b8, which bc55637 leaves unchanged.

How the miters are built
------------------------

Both copies of the unit are read, flattened and renamed ``gold`` and ``gate``. ``expose -dff -shared`` turns every register of both into an output, and ``miter -equiv`` then asserts in every step that all outputs and all registers agree. Without the register outputs k-induction cannot close, because its first state may hold different values in the two copies. Where a proof needs only part of a unit, the other submodules are cut out with ``expose -evert``. Their outputs become free inputs that both copies share, and their inputs become outputs that the miter compares. That over-approximates the cut-out logic, so a pass still holds for the real one. Mutant 98's harness compares the copies output by output instead, because one output may differ, and the two proofs on the unchanged sequencer and reset block are property proofs on a single copy.

Every step of the solver is half a clock cycle (``multiclock on``), so the latch-based clock gates and the asynchronous resets act as in the RTL. The clock toggles in every step, except in the reset block's proofs, where all three clocks are free inputs and may stop. The formal stand-in for ``sg13g2_slgcp_1`` is the latch of the unit testbench's model. Every other input is free in every step, and reset is asserted in the first step. The solver is z3. On mutant 22 yices took 70 s for the proof that z3 finished in 19 s.

Each harness is also run on a bad input, a mutant that does change the outputs, and the runner accepts that task only if sby reports a counterexample from its base case (or the Yosys script fails one of its asserts). An induction failure, a time-out, an error or a missing tool fails the target.

Mutant 9: the cut-save comparison of lane 0
-------------------------------------------

The miter is ``rrx_swap_sequencer`` with ``LANES`` = 3 and the record's patch on line 260. With every input free it fails, as the record expects. The trace cuts lane 0's save with a lane reset of one cycle, lets the barrier pass with lane 0 out of reset, and restores lane 0 in the same swap, where ``ctx_new[0]`` is 0 in the design and 1 in the mutant::

   failed assertion mutant_9._witness_.check_assert_mutant_9_sv_63_1462 at mutant_9.sv:63.5-63.22 step 27
   DONE (FAIL, rc=2)

We then assumed only what the record's timing argument gives, namely that a lane reset which meets lane 0's save lasts until the swap ends (``swap_busy`` low). Under that assumption the drawn mutant is equivalent at every port of the sequencer. Six lemmas make the induction close, among them that a cut save implies that the reset is still held and that lane 0 then wants no restore::

   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The wider form of the record (the inverted bit in every comparison of lane 0) fails under the same assumption in step 27 on the miter's own assertion. The assumption itself was not proved. It rests on the 64 ring cycles (752 core cycles) between the two ``CONTROL`` writes, against a coded pair of about 620 cycles that the record gives for the slowest sample spacing, and no proof reached that depth. Mutant 9 therefore stays undecided at the chip's ports.

Mutant 19: the tap select past the end of the taps
--------------------------------------------------

The miter is the matched filter alone. Every ``$shiftx`` is mapped to gates, and each x that the language gives for a select outside the vector becomes a value that is free in every step (``setundef -anyseq``). The original against itself proves, which also shows that no select of the design ever leaves the 48 tap bits. The mutant fails, with ``partial_i[1]`` apart in step 3. A second task compares only the filter's outputs, and ``output_i`` differs in step 11::

   failed assertion mutant_19._witness_.check_assert_mutant_19_sv_25_11831 at mutant_19.sv:25.5-25.22 step 11
   DONE (FAIL, rc=2)

So mutant 19 is not equivalent. It changes the filter's output as soon as the unknown tap differs from the bits that Verilator returns, and only a four-state simulation or a proof like this one sees it. It stays a survivor of the sign-off bench.

Mutant 22: the filter's output flag at a release
------------------------------------------------

The miter is ``rrx_lane`` with the NCO, mixer, Gardner loop, Costas loop, decoder and context port cut out. It compares the lane's outputs, every input of the cut-out units (among them the filter's outputs ``output_i`` and ``output_q`` into the Gardner loop) and every register, ``output_valid`` included. The record's invariant is asserted on the original as ``frozen`` implies ``stopped`` and ``stage == 0``. Without it the induction fails (``DONE (UNKNOWN, rc=4)``). With it::

   engine_0.induction: ##   0:00:12  Temporal induction successful.
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The stuck-at-0 form of the same term (``rail_i & last & 1'b0``) fails in step 23. Mutant 22 is equivalent at the lane's outputs.

Mutant 23: the save's word index
--------------------------------

The miter is ``rrx_lane_context``, whose outputs include the lane's context port, with ``ctx_slot``, the read data and the front end's words free. Two assumptions give the swap order of the interface note: no ``ctx_restore`` while a save is open and no ``ctx_save`` while a restore is open. A transfer is open from the cycle after its command until the port's ``ctx_done``. The proof passes, and it also proves that ``ctx_done`` only ever ends a transfer that was open in the cycle before. The stuck-at-1 form (``1'b1 ? predicted_index : slot_index``) fails in step 7.

For the chip's ports, the sequencer must keep that order. ``swap_order.sby`` proves on the unchanged sequencer, with every input free, that it never sends a restore into an open save or a save into an open restore of any lane. It assumes the ``ctx_done`` contract that the lane's proof guarantees. Each side's guarantee is a registered output that depends on the other side's behaviour in earlier cycles only, so the two proofs close by induction over time. A lane reset ends a transfer in both proofs, and ``lane_reset_flags.sby`` proves that the ``lane_reset`` flag which the sequencer reads equals the inverse of each lane's ``rst_lane_n`` in functional mode. A sequencer whose barrier waits only for every save to start (``part & ~save_sent``) fails a lemma in step 27 and the order property in step 29 for all three lanes (``smtbmc --keep-going``). Mutant 23 is equivalent at the lane's and at the chip's ports.

Mutant 98: lane 0's reset synchronizer without its second-stage reset
----------------------------------------------------------------------

The patch gives ``rrx_reset_sync`` a parameter ``STAGE2_RESET`` and clears it only for ``lane_resets[0].lane_sync``, where ``stage2`` becomes a plain flop. The miter is ``rrx_clocks_resets`` with all three clocks, ``rst_n`` and the soft resets free, and with ``scan_mode`` held. Every output other than ``rst_lane_n[0]`` is proved equal. For ``rst_lane_n[0]`` it is proved that the mutant's lane 0 is never in reset while the original's is out of it, that the mutant's lane 0 is out of reset early only while ``rst_core_n`` is low, and that after such an interval both lanes are in reset before the original's is released. The proof passes in under a second. With ``scan_mode`` free it failed in step 1, where ``scan_mode`` rises during reset. Because ``scan_mode`` is static in every mode, it is held.

The bad input clears ``STAGE2_RESET`` on ``core_sync`` instead. It fails in the first step on ``rst_core_n``, ``lane_reset``, ``sample_reset`` and ``output_reset``.

The record's second claim is that every lane output reaches a register on ``rst_core_n`` before a port or an SRAM pin. ``lane_outputs.ys`` checks it on ``brno_rrx_core`` with the lane read as a blackbox, by selection asserts on the forward cone of ``lanes[0].lane``, which runs through logic and clock-gate latches up to the next flop. The cone holds 24 flops, each with an asynchronous reset, and their resets are one net, driven by ``core_sync``'s bypass multiplexer. It reaches no core output and no SRAM macro. With the scan-link flop behind the lanes moved to ``rst_n`` the script fails::

   ERROR: Assertion failed: selection contains 2 elements instead of the asserted 1: @reset_nets

The third claim (the one extra traceback write is never read) was not checked. Mutant 98 is therefore proved at the boundary of the reset block, its second claim holds, and it stays undecided at the chip's ports.

Mutant 99: a block job starting while the last one drains
---------------------------------------------------------

The miter is ``rrx_traceback`` with the SRAM read data, best state, resume and context inputs free. It assumes three facts of the decoder around it: ``pass_done`` comes at least 16 cycles after the one before, so does ``decision_write``, and no ``flush`` comes in the cycle of a ``pass_done``. The record also says that no pass runs during a flush. We did not assume that, because ``release_now`` does not wait for the traceback's flush.

Induction on the miter's assertion alone fails at a depth of 16 steps (``DONE (UNKNOWN, rc=4)``), and ``abc pdr`` ran into the 110 s limit both on the miter and on the mutant's condition alone (``draining``, ``block_pending``, not ``job_active``, not ``flushing``) in the original. The harness therefore counts, on the original, the age, stalls and passes of the current job and the age, passes and jobs of the current flush. 29 lemmas bound each job at 170 cycles and each flush at 1,100, so ``undelivered`` stays at or below 76 while a block job runs and below 71 while a flush runs, and no block trigger meets a busy engine::

   engine_0.induction: ##   0:00:28  Temporal induction successful.
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

``block_pending`` stuck at 1 on the same line fails in step 3. Mutant 99 is equivalent at the traceback's ports, and so at the lane's, as long as the three assumptions hold. The assumptions were not proved on the decoder.

Results
-------

``make mutant-proofs`` from an empty ``build/mutant_proofs/``, 2 min 12 s in all on one thread::

   lane_outputs     original       PASS     PASS         0.3  24 objects.
   lane_outputs     link_on_pin    FAIL     FAIL         0.3  ERROR: Assertion failed: selection contains 2 elements instead of the asserted 1: @reset_nets
   mutant_99        drawn          PASS     PASS        37.1  successful proof by k-induction
   mutant_99        pending        FAIL     FAIL         0.6  failed assertion mutant_99._witness_.check_assert_mutant_99_sv_138_891 at mutant_99.sv:138.5-138.22 step 3
   MUTANT PROOFS PASS (20 runs)

.. list-table::
   :header-rows: 1

   * - mutant
     - boundary of the proof
     - outcome
     - depth, time
     - bad input, first failure
   * - 9
     - sequencer ports
     - equivalent under the reset-duration assumption, undecided at the chip's ports
     - 6 steps, 3.2 s
     - every comparison of lane 0 inverted, step 27
   * - 19
     - filter ports
     - not equivalent (``output_i`` in step 11)
     - 40 steps of BMC, 20.8 s
     - the mutant itself (the original against itself proves in 8.4 s)
   * - 22
     - lane outputs and filter outputs
     - equivalent
     - 4 steps, 12.4 s
     - ``~clear`` stuck at 0, step 23
   * - 23
     - context port, sequencer order, reset flags
     - equivalent at the lane's and the chip's ports
     - 4, 8 and 6 steps, 2.0 s
     - ``saving`` stuck at 1, step 7, early barrier, step 27 (order property in step 29), flag stuck, step 6
   * - 98
     - reset block ports, lane 0's output cone
     - reset difference bounded as the record says, undecided at the chip's ports
     - 6 steps, 0.4 s, and 0.3 s
     - ``core_sync`` unreset, step 0, scan link on ``rst_n``, 2 reset nets
   * - 99
     - traceback ports
     - equivalent under three decoder assumptions
     - 16 steps, 37.1 s
     - ``block_pending`` stuck at 1, step 3

.. list-table::
   :header-rows: 1

   * - mutant
     - before (chip_mutants_2, rrx_lane_mutants_1)
     - after
   * - 9
     - argument, no input found
     - proved under one stated assumption, which stays open
   * - 19
     - argument on Verilator's select
     - shown to change the filter's output, still unseen by the bench
   * - 22
     - argument
     - proved at the lane
   * - 23
     - argument
     - proved at the lane and, through the swap order, at the chip
   * - 98
     - argument
     - first claim proved, second checked, third open
   * - 99
     - argument, proof undecided at 8 frames
     - proved at the traceback under three assumptions

Sign-off was not run, and its survivor list is unchanged. The design and the mutant draw were not changed.

Not checked
-----------

- The assumption of mutant 9, that lane 0's reset outlasts the swap once it has cut the save.
- For mutant 98, the extra traceback write after the reset.
- For mutant 99, the spacing of ``pass_done`` and ``decision_write`` and the separation of ``flush`` from ``pass_done``, which come from the front end and the trellis pass.
- Mutant 19 at the chip's outputs. Only the filter was compared, and no four-state bench was run.
