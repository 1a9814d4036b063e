Chip repairs 1: frame CRC-32 preset and the sample FIFO's clear crossing
=======================================================================

Two faults of the chip level, both outside the lane, so the hardened ``rrx_lane`` is unchanged. The repairs are commits 9ff6964 and 7cf46c0. Their first layout, release_1_4_stopped_2, was stopped in the detailed route, and release_1_4 laid them out and signed them off.

Frame CRC-32 preset
-------------------

``rrx_crc32`` loaded all ones at every marker hit, and the interface note, the plan, the frame model and the lander model followed the same rule, so every test agreed with it. The Proximity-1 Coding and Synchronization Sublayer (annex C) presets the register to zero and does not invert the result. Its check value for the nine ASCII bytes "123456789" is 0x51693C0C, and 0x92393BE9 with the register preset to all ones. With the old rule every frame of a real lander left the port with ``crc_ok`` clear and counted in ``FRAMES_BAD``.

The register now presets to zero, and both models, both documents and every case file follow. The datapath unit bench checks both models against the two check values and sends a 15-byte frame (length field 14) with the standard CRC and one whose CRC starts from all ones. The chip bench's ``polarity`` run sends the same pair on lane 1, requires both, and expects ``bad_crc`` on lane 1.

.. list-table::
   :header-rows: 1

   * - run
     - old ``rrx_crc32``, new cases
     - new ``rrx_crc32``
   * - datapath unit bench, ``standard_crc``
     - fails: ``crc_ok [False, True]``, counter pulses swapped
     - passes: ``crc_ok [True, False]``, one ``frame_ok`` and one ``frame_bad``
   * - chip bench (``--only bench``)
     - fails in every run
     - 13 of 13 items pass, 80 s of runs
   * - chip bench, ``polarity``
     - ``lane 1: frame (session 2, 15 bytes, crc_ok 0, ...) is not expected here``, then the all-ones frame with ``crc_ok 1``
     - passes

With the old models and the new register, the model check values read 0x92393be9 and the unit case fails too.

Sample FIFO clear crossing
--------------------------

A sample-path soft reset zeroed ``read_gray`` in the cycle that raised ``clear_request``. Up to four pointer bits and the request then crossed in five separate synchronizers. When one bit reached the write side an ``smp_clk`` edge ahead of the rest, the write side compared its pointer with a read pointer that the read side never held (0001 against 1101, for example), found the FIFO full and toggled the overflow flag. ``FLAGS.fifo_overflow`` and ``status[4]`` then rose with no sample overrun. ``RERUN`` zeroed the pointer in the same way while the write side ran.

The read side now keeps its pointer through ``REQUEST`` and ``RERUN`` and zeroes it when the acknowledge arrives. The write side stays clear after the request falls until every synchronized read pointer bit reads zero, and after a chip reset it is held clear until the handshake ends. The FIFO unit bench runs 2,400 soft resets at each of two skews on ``read_gray[0]`` and the request, 1 ns and 2 ns (inside the constraints' 8.51 ns bound). They meet every read pointer value with the write pointer one to four entries ahead, with reset edges 0.25 to 24.75 ns before a rising edge of ``smp_clk``. The bench fails unless the skew reaches the synchronizers and torn pointers are captured.

.. list-table::
   :header-rows: 1

   * - skew
     - old RTL
     - new RTL
   * - 1 ns
     - 8 overflow flags (read pointers 3, 4, 5 and 6)
     - 0 flags, 126 torn pointers captured
   * - 2 ns
     - 16 overflow flags (the same pointers)
     - 0 flags, 251 torn pointers captured

A side effect is seen at the ports. After a chip reset that releases the sample domain last, the first pair kept is now the one captured at the eighth ``smp_clk`` edge, not the ninth, because the write side no longer writes a pair before the request reaches it. The ``reset_edges`` run checks that edge exactly, and its generator and the interface note were changed with the repair. On the old RTL with the new script, ``reset_edges`` fails.

Other multi-bit crossings were read for the same fault: the write pointer into ``clk_core`` (one Gray step a write, zeroed only while the read side ignores it), the FIFO entries, and the ring bridge's request and reply words (held stable under the handshake). None has it.

Checks on the repaired RTL
--------------------------

``signoff run signoff/brno_rrx.toml --only lock,design,bench,coverage,mutants`` on commit 7cf46c0 (signoff 1.6d)::

   PASS  bench        13 of 13 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 553 s
           note: survivor 23 (all): rtl/lane/rrx_matched_filter.v:126: '~clear' stuck at 1, ...
           note: survivor 98 (control): rtl/lib/rrx_reset_sync.v:12: ...lane_sync.stage2 is never reset

The survivors are the two of chip_mutants_3: the matched filter's ``~clear`` stuck at 1, which the changed RTL renumbered from 22 to 23 in sign-off's draw and which our miter proves equivalent, and 98. The bench's runs took 71 s. The own reset check (``scripts/reset_xcheck.sh``) passes.

A write side that leaves the clear as soon as the request falls, without the ``read_gray_sync == 0`` term, passed the first two skew rounds, because they delay bit 0 and the request alike. A third round (commit e63f16a) delays ``read_gray[3:2]`` by 8 ns with the request on time, so that a pointer of 8 to 11 is still seen as 1100 for one ``smp_clk`` edge after the request falls. Inside the 8.51 ns bound the capture has no valid pair at that edge, so that variant raises no overflow flag (with the bits 30 ns late it raised 360). The round therefore counts these stale pointers and fails if the write side leaves the clear at any of them:

.. list-table::
   :header-rows: 1

   * - RTL
     - third round
   * - repaired
     - 2,400 soft resets, 1,691 stale read pointers, the write side held at each, no flag
   * - without the zero term
     - ``the write side left the clear at 1691 of 1691 stale read pointers``
   * - before the repair
     - no stale pointer, so the round reports that the race was not reached (the first two rounds fail with 8 and 16 flags)

The chip bench has no skew between synchronizer inputs, so only the FIFO unit bench drives these cases.
