Chip mutants: first draw and better tests
=========================================

The first mutation run at the chip level (``signoff run signoff/brno_rrx.toml --only mutants``, commit 40728b7, seven bench runs) caught too few mutants over all modules.

::

   FAIL  mutants      1 of 2 items passed, 1194 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)

The survivors fell into three groups. Errors in the DSP data paths (a Gardner phase bit, a mixer operand bit, the NCO's update condition, a context request data bit, the restore of words 10 and 23) left frames decodable, because the loops and the decoder absorb small errors, and the bench only compared frames. Reset values of outputs outside their valid cycles (the ``clk_half`` divider and the output staging register) were never observed. The FIFO's overflow flag during a sample-path reset and its read-pointer enable were not checked after that reset.

The bench gained checks that follow from the specification, with the same seven runs. Some swaps are taken with ``smp_clk`` stopped at a known sample, so that the models predict the saved loop-state words bit for bit, and the bench reads words 8, 9, 10, 23 and 31 back over the ring and compares them exactly. ``out_clk``, ``out_valid`` and ``out_data`` are checked around reset and between bursts, ``FLAGS`` after each soft reset, and a lane reset that cuts a save must set that session's ``NEW_SESSION`` bit. Frames whose CRC ends 2 us before a strobe (case S4 of the review) and the longest frames ending on a decoder block start (S5) became required frames.

::

   PASS  mutants      2 of 2 items passed, 653 s
   (all: 29 of 30 caught; control: 20 of 20 caught)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - caught, all modules (26 needed)
     - 20 of 30
     - 29 of 30
   * - caught, control logic (14 needed)
     - 15 of 20
     - 20 of 20
   * - bench CPU time, seven runs
     - 127 s
     - 123 s
   * - required frames in ``workload`` and ``slots``
     - 12 and 8
     - 21 and 11

One survivor remains: the sequencer's comparison that marks a torn save for the session restored by another lane in the same swap (mutant 8). Four placements of a cut save did not show it at the ports. The ``NEW_SESSION`` bit set by the cut save already reaches the restore through the register file, so this path may never change an output at the chip level. It stays listed as a weakness and was not removed by changing the design.
