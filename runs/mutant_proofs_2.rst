Mutant proofs 2: mutant 19 in the lane front end's four-state bench
====================================================================

Mutant 19 of the lane (run rrx_lane_mutants_1) reads the second tap of the matched filter past the end of the 48 tap bits. The miter of mutant_proofs_1 showed that this changes the filter's output, but only where the select's x differs from the bits that the sign-off bench's two-state simulator returns, and no four-state bench had been run on it.

The lane front end has its own bench in Icarus, a four-state simulator (``tests/unit/lane_frontend/run.py``), which compares every soft symbol and every saved context word with the bit-accurate model over four cases. ``make mutant-proofs`` now runs it twice in copies of the repository's ``rtl/``, ``model/`` and the bench: on the original, where it must pass, and on the copy that ``tests/formal/mutants/patches/19.patch`` gives, where it must fail on the comparison with the model (a build error or a traceback does not count, and the log must show that symbols were compared).

``make mutant-proofs`` at the commit that adds the two rows, from an empty ``build/mutant_proofs/``, 2 min 38 s on one thread::

   frontend_bench   original       PASS     PASS        20.0  PASS
   frontend_bench   19             FAIL     FAIL        12.9  case fifo seed 3: FAIL
   MUTANT PROOFS PASS (22 runs)

On the mutant every case fails: the front end's outputs carry the x from the first filter output on, no symbol reaches the comparison (``segment 0: 2458 symbols expected, 0 seen``), and the saved loop words read 0 against the model's values.

What this changes and what it does not
--------------------------------------

- Mutant 19 is caught by one of our own benches. It still survives sign-off's mutants check, whose bench is two-state, and sign-off's survivor list is unchanged; sign-off was not run for this record.
- The other rows of the run equal those of mutant_proofs_1.
- The design and the mutant draw were not changed.
