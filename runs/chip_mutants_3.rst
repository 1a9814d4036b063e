Chip mutants 3: tests for survivors 9 and 98, and the decoder timing under mutant 99
=====================================================================================

Sign-off's draw left mutants 9 and 98 alive in the chip (run chip_mutants_2), and our miter of the lane's mutant 99 held only under three assumptions on the decoder (run mutant_proofs_1). Each now has a test or a proof of its own. The design was not changed.

Mutant 9: lane 0 restores in the swap that cut its own save
-----------------------------------------------------------

The mutant inverts bit 0 of the new session in lane 0's comparison with its own cut save, so it acts only when lane 0's save of session ``s`` is cut and lane 0 restores session ``s ^ 1`` in the same swap. For that, lane 0's reset (two ``CONTROL`` writes, at least 64 ring cycles or 752 core cycles apart) must end before the barrier, and so another lane must stay unfrozen for more than 752 cycles after lane 0's save began. Reading the lane's freeze logic gives the bound:

- A lane that holds a valid session and is out of reset blocks the barrier until it freezes and saves. It freezes at the first filter output at which the node synchronizer sits at a pair boundary (``half`` low), or after 32 cycles without a sample.
- ``half`` stays high for one symbol, or for two after a slip. A symbol is two Gardner runs of at most (80,000 + 8,191) / 65,536 = 1.35 filter outputs each, and a filter output takes four samples.
- The loop words that set this (Gardner integrator, interval, ``mu``, ``skip``, ``on_time``, ``half``, ``slip``) are context words 9, 10 and 23, which the host may write for a session that is on no lane.

With the integrator and both intervals at 8,191, ``mu`` at 0xFFFF, one output to skip, and ``half`` and ``slip`` set, a lane reaches its second symbol at its seventh filter output and freezes at the eighth, 32 samples after its release. Samples 29.4 cycles apart then give about 820 cycles between lane 0's first filter output and lane 1's freeze, so the case is reachable through the interface. We added it to the end of ``stall``:

- Session 16 gets those words, and session 14's word 23 is cleared so that lane 0 freezes at its first filter output. Both are restored, on lanes 0 and 1, with ``smp_clk`` stopped.
- The sample clock then runs on every tenth sample only. It starts from a ring packet, the strobe comes from bit 4 of the write that resets lane 0, and the clock stops after the write that ends the reset, so every edge keeps its place against the ring writes.
- The schedule restores session 15 on lane 0. ``NEW_SESSION`` must then show session 14 set, which only a cut after the save began does, and ``STATE`` must show lane 0 running session 15. Session 15's word 8, saved again after a slot without samples, must read back as it did before the swap.

An internal trace of the unchanged RTL (a scratch copy of the bench with its own display lines) gives these cycles from the start of lane 0's save:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - lane 0's save starts (``ctx_save``)
     - 0
   * - lane 0's reset asserts, ``torn[0]`` set in the next cycle
     - 14
   * - lane 0's reset ends
     - 766
   * - lane 1 freezes at its eighth filter output
     - 823
   * - barrier, lane 0 restores session 15 with ``ctx_new`` low
     - 852

Moving the clock start 250 ns later or earlier puts the reset before the save or after its end, and both fail on the check of ``NEW_SESSION`` (``read of 05 gave 00000000, expected 00004000 under mask 0000c000``), so the run checks its own placement. With the patch of mutant_proofs_1 (``9.patch``) applied to a copy of ``rtl/`` and the bench built on it, ``stall`` fails::

   BENCH ERROR 2721137000 ring: packet 289: read of 09 gave 00000000, expected the earlier 4156a400
   BENCH ERROR 2727537000 ring: packet 290: read of 0a gave 00000000, expected the earlier 00d51b00
   BENCH FAIL (2 errors)

The unchanged RTL ends ``stall`` with ``BENCH PASS``, and sign-off's own mutant now fails the same run::

   9,all,caught,test=stall,"rtl/chip/rrx_swap_sequencer.v:260: u_core.swap_sequencer.lane_session[0] inverted ..."

Mutant 98: lane 0's reset pin
-----------------------------

Without the reset on ``stage2``, lane 0's reset asserts at the next ``clk_core`` edge instead of when ``rst_n`` falls. Every lane output passes a register on ``rst_core_n`` before a port, so nothing shows at the ports (run chip_mutants_2). The check therefore has to look at the lane instances' ``rst_n`` pins. Sign-off's bench may not reach inside the design, and gatesim runs the same bench on netlists in which the lane is a hardened macro, so the check went into the chip bench of our own four-state reset check (``make reset-xcheck``, in CI) rather than into ``chip_reset``. After its X window the bench lowers ``rst_n`` three times with every lane out of reset, with ``clk_core`` stopped low, stopped high, and running (2 ns after an edge), and checks all three pins 0.1 ns later. ``make mutant-proofs`` runs it on the original and on the copy of ``98.patch``::

   reset_xcheck     original       PASS     PASS         2.3  lanes: 3 assertions of rst_n, 0 with a lane rst_n pin not following
   reset_xcheck     98             FAIL     FAIL         2.4  LANE RESET stopped low: rst_n pins 001 0.1 ns after rst_n fell at 21832.6 ns

The interface note (Resets) and the plan (Control, Resets) now state that ``rst_n`` asserts every domain and every lane's reset at once, without a clock edge. Mutant 98 stays a survivor of sign-off's mutant check, whose bench sees only the ports.

Mutant 99: the decoder timing
-----------------------------

The traceback miter assumed that ``pass_done`` and ``decision_write`` each come at least 16 cycles after the one before, and that ``flush`` never comes with a ``pass_done``. ``decoder_timing.sby`` proves both on the RTL that drives them:

- ``spacing``: ``rrx_acs_pass`` alone, every input free (``pass_start``, branch metrics, ``scan_en``, reset). A pass ends when the read counter reaches 15, and it restarts from 0 at every ``pass_start``, so two ends are 16 cycles apart at least. Proved by k-induction at 36 steps (18 cycles) in 53 s.
- ``flush``: ``rrx_lane`` with the front-end units, the context port, the node synchronizer, the metric store, the traceback and its SRAM cut out, so their outputs are free. ``flush`` is registered from ``freeze_now``, which needs the decoder idle, and ``pass_done`` is registered from ``group_last``, which keeps the pass busy. Proved by k-induction at 8 steps in 1.5 s.

The bad inputs restart a pass at count 8 (``restart_late.patch``, fails at step 37) and drop the idle term from ``freeze_now`` (``flush_busy.patch``, fails at step 41). Both run as bounded checks with ``abc bmc3``, because z3 did not reach step 41 within the time-out. Each proof leaves every other input free, so the guarantees hold in the lane whatever the traceback does, and mutant 99 is equivalent at the traceback's ports and so at the lane's.

Results
-------

``signoff run signoff/brno_rrx.toml --only lock,design,bench,mutants -j 3 --out build/signoff/mutants`` on the working tree, 20:18 to 20:41 UTC::

   PASS  bench        13 of 13 items passed, 94 s
           note: the runs took 141 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 988 s
           note: survivor 22 (all): rtl/lane/rrx_matched_filter.v:126: '~clear' stuck at 1, ...
           note: survivor 98 (control): rtl/lib/rrx_reset_sync.v:12: u_core.clocks_resets.lane_resets[0].lane_sync.stage2 is never reset

``--only lock,design,bench`` passed on the same tree for the chip (the runs took 94 s in all, ``stall`` 9.7 s) and for the lane (84 s in all). ``make mutant-proofs`` passed its 28 runs in 6 min 43 s on one thread, beside a 5-thread OpenROAD job on the machine, which also slowed the older rows (mutant 99 took 88 s against 37 s in mutant_proofs_1).

.. list-table::
   :header-rows: 1

   * - figure
     - chip_mutants_2, mutant_proofs_2
     - after
   * - caught, all modules (26 needed)
     - 28 of 30
     - 29 of 30 (96.7%)
   * - caught, control logic (14 needed)
     - 19 of 20, 1 proved equivalent
     - 19 of 20, 1 proved equivalent
   * - mutant 9
     - undecided at the ports, proved only under a reset-length assumption
     - caught by ``stall``
   * - mutant 98
     - undecided at the ports
     - caught by the own reset check, survives sign-off's bench
   * - mutant 99
     - proved under three decoder assumptions
     - assumptions proved, equivalent at the lane's ports
   * - ``stall``, simulated
     - 2.58 ms
     - 2.82 ms
   * - ``stall``, CPU (same bench binary, one after the other)
     - 10.5 s
     - 11.9 s

Not run
-------

- Coverage, gatesim and the lane's mutant check were not run. The lane's survivor list (19, 23 and 99) is unchanged in sign-off, and 99 now rests on proofs alone.
- The placement of the cut depends on the lane's freeze latency and the chip's latency from a ring write to ``CONTROL``. A change to either needs the three ``OWN_CUT`` constants of the generator found again, and the run then fails on ``NEW_SESSION`` until they are.
- The bench runs still take about 94 s against the 40 s aim.
