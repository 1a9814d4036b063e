Chip releases and closure steps, release 1.0 to 1.5 (history)
=============================================================

The lane has been signed off since rrx_lane_signoff_2, and every release below signed it off again. The chip's closure went through the releases and the runs between them. This note puts them in order. Each run's own record holds its reports, causes and figures, so only the figures that decided the next step are given here.

Releases
--------

Every build ran ``make signoff THREADS=11`` in a fresh clone on the 15-core machine.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - build
     - chip verdict
     - open after it
   * - brno_rrx_signoff_5
     - f034afb
     - empty folder, 2 h 44 min
     - SIGNOFF FAIL
     - 32 clock trunks left open by the ECO's router
   * - release_1_0
     - ec52b28
     - brno_rrx_signoff_5's folder up to the detailed route, ECO and finish rebuilt
     - SIGNOFF FAIL (clocks)
     - port skew of the ``status`` registers, routing tool row, antenna, slack, electrical; own checks clock-tree and flat-timing
   * - release_1_1
     - c44bc68
     - empty folder, 2 h 58 min
     - SIGNOFF OPEN, 25 passed
     - routing tool row, antenna, slack (recovery -0.212 ns), electrical; own checks clock-tree and flat-timing
   * - release_1_2
     - 8234060
     - empty folder, 2 h 32 min, make exit status 2
     - SIGNOFF OPEN, 25 passed
     - routing tool row, antenna (2 clock trunks), electrical, clock slew 152.87 ps; own check flat-timing (-0.032 ns)
   * - release_1_3
     - 3c63e60
     - empty folder, 3 h 37 min beside brno_rrx_cts_2, make exit status 0
     - SIGNOFF OPEN, 28 passed
     - routing tool row only; every own check passes
   * - release_1_4
     - 38ae18f
     - empty folder, 2 h 59 min under ``nice``, make exit status 2
     - SIGNOFF FAIL on the stale electrical row; SIGNOFF OPEN, 28 passed, on the same build at e4baeb1
     - routing tool row only; every own check passes
   * - release_1_5
     - d398d9f
     - empty folder, 3 h 2 min under ``nice``, make exit status 0
     - SIGNOFF OPEN, 28 passed
     - routing tool row only; every own check passes, the TM2.bR check among them

The lane gave SIGNOFF PASS in every one of these runs. On the cell Liberty that sign-off took by default it read setup +0.153 ns and hold +0.023 ns (brno_rrx_signoff_5, release_1_1, release_1_2), and on the kit's +0.008 ns and +0.005 ns (brno_rrx_signoff_8, release_1_3).

Build time
----------

The 2 h 32 min of release_1_2 is not a figure for the present flow. Its setup stage ran from 03:30 to 03:41, one set of antenna rounds with no hold round. The setup stage of release_1_3 took 73 minutes, of which the shift hold round took 31, after the hold rounds of 6b57f99 and 3012805 and the later antenna rounds went in. The detailed route (58 against 54 minutes) and the ECO (21 against 24 minutes) stayed about the same. The release_1_3 build also shared the machine with brno_rrx_cts_2 for part of its run.

CI times on a clean clone with ``CI_JOBS=3``, before the one that the README gives:

- commit 2a58e77, beside the 12-thread ECO of brno_rrx_signoff_6: 22.9 minutes.
- commit 3012805, beside a 12-thread setup stage and a sign-off run: 28.9 minutes, 15 passed, 0 failed.
- commit 14dab79, with nothing beside it: 25.9 minutes, 15 passed, 0 failed.
- commits 38ae18f and e4baeb1, beside the release 1.4 build and its sign-off: 24.3 and 21.5 minutes, 15 passed, 0 failed each time.

Cell Liberty
------------

Up to release_1_2, sign-off read the flow scripts' platform copy of the cell Liberty (revision 0.1.3), while the flow, the lane's views and the flat timing check read the installed kit's (revision 0.1.4). The two differ mostly in input pin capacitance (release_1_2). Since 8aa46f5 both sign-offs read the kit's revision. The change moved these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - revision 0.1.3
     - revision 0.1.4
   * - lane setup, slow
     - +0.153 ns
     - +0.008 ns
   * - lane hold
     - +0.023 ns
     - +0.005 ns
   * - release 1.2 chip, func setup at slow
     - +0.226 ns
     - -0.032 ns, the flat check's figure

From release 1.1 to release 1.3
-------------------------------

- brno_rrx_eco_4: four ECO trials on release 1.1's routed database, none through the stage. The ECO was set back.
- brno_rrx_signoff_6: the status registers' clock branches, lane clock buffers only past 0.25 ns and a setup round after the ECO. Slack and electrical passed, and the own clock-tree check passed. Antenna (31 nets) and flat timing (-0.115 ns) stayed open.
- brno_rrx_antenna_1: antenna rounds after the setup round, with our own diodes at the listed pins, took a trial from 31 to 0 nets.
- brno_rrx_signoff_7: clean build with the new lane views (rrx_lane_views_1) and the antenna rounds, resumed twice. Antennas fell to 2 clock trunks, but surplus diodes put 11 pins over their slew limit and the clock slew read 152.87 ps at typical.
- release_1_2: antennas, electrical and clock slew still open, with 63 diodes in place of 175. The slew was traced to the leaf buffer of lane 1's frame unit, placed across its frame buffer SRAM from its four registers.
- brno_rrx_signoff_8: the setup stage moved that leaf buffer to its registers, gave the trunks their diodes and repaired slew, capacitance and setup in each antenna round. Antennas and clock slew came out clean and setup was met, while hold missed by 0.025 ns on a scan path and two capacitance pins were over.
- brno_rrx_signoff_9: hold rounds after the antenna rounds. Only the routing tool row stayed open, and flat timing passed once it counted the board's side of the pads apart.
- release_1_3: the same flow from an empty folder gave brno_rrx_signoff_9's DEF byte for byte.
- brno_rrx_cts_2: a tree-stage step that moves the leaf to its loads removed the slew at its cause, but that build missed setup on lane 0's reset path, so the step is not in the flow.

From release 1.3 to release 1.4
-------------------------------

- brno_rrx_place_14: the lane reset cone placed beside each lane's ``rst_n`` pin and brno_rrx_cts_2's tree-stage step, in a trial to global route. The reset paths gained 1.0 to 2.7 ns.
- chip_mutants_3 and mutant_proofs_2: tests for chip mutants 9 and 98 and the proof of the decoder's timing under lane mutant 99.
- release_1_4_stopped: the first clean build of commit 015ee81, stopped in the detailed route to land in time. The lane was signed off.
- brno_rrx_setup_stage_1: the post-route procedure file gave the same session scripts.
- chip_repairs_1: the frame CRC-32 preset to zero, as the Proximity-1 sublayer computes it, and the sample FIFO's read pointer kept until the write side is held clear. Both are chip-level RTL, so the lane is unchanged.
- brno_rrx_cts_3: the first clean builds with the repairs stopped in the tree stage, where a long-wire buffer of the tree builder cut the tree in two.
- brno_rrx_signoff_10: the flow of 015ee81 to the end. Every own check passed, with lane reset paths of +3.4 to +3.8 ns, but sign-off's electrical check failed on three SRAM read data pins, which the setup stage's driver buffers left with the long wire.
- release_1_4_stopped_2: the release build with the repairs and both flow fixes, stopped in the detailed route, whose last violations sat in one window at the mouth of the channel between banks 2 and 3. The lane was signed off again.
- release_1_4: the mouth buffers laid out inside the channels and the cells evicted from a channel sent toward their pins (38ae18f) took the strip in front of the stalled mouth from 64% to 43% cell density. The detailed route stalled on a knot of read selects there for a few passes and then converged. Both repairs are signed off with only the routing tool row open, and the electrical row is gone (e4baeb1).

From release 1.4 to release 1.5
-------------------------------

- tm2_wide_spacing_1: the core ring's TopMetal2 nets stood 2 um apart over the whole core width, under the kit's TM2.bR, which sign-off's DRC did not mark. The ring's TopMetal2 segments became 8.5 um wide and 5 um apart, and an own check of the rule went in.
- release_1_5: the same flow with the new ring. Every figure that sign-off records, and the detailed route pass for pass, came out as in release_1_4.

Pending rows
------------

Rows taken out of signoff/pending, with the run that let them go:

.. list-table::
   :header-rows: 1

   * - row
     - removed after
   * - port skew of the ``status`` registers
     - release_1_1, which lists them as registers clocked apart
   * - ``brno_rrx:electrical``, own ``clock_tree``
     - brno_rrx_signoff_6 (commit 2a58e77)
   * - ``brno_rrx:slack``
     - brno_rrx_signoff_6's setup round (commit 1ac5ebc)
   * - ``brno_rrx:antenna``, ``brno_rrx:electrical`` (listed again after brno_rrx_signoff_7), ``brno_rrx:clocks:slew/*``
     - the setup stage of commit 3012805 (brno_rrx_signoff_9)
   * - own ``flat_timing``
     - brno_rrx_signoff_9
   * - ``brno_rrx:electrical`` (listed again after brno_rrx_signoff_10)
     - release_1_4 (commit e4baeb1)

The routing tool row
--------------------

``routing:top_layer`` has failed the same way in every whole chip sign-off since brno_rrx_signoff_1. It counts the 34 signal ports on the bond pads in TopMetal2 as nets above Metal5. The records that report it again are brno_rrx_signoff_4, release_1_0, release_1_1, brno_rrx_signoff_6, brno_rrx_signoff_7 (also with ``--only routing`` on brno_rrx_signoff_6's database), release_1_2, brno_rrx_signoff_8, brno_rrx_signoff_9, release_1_3, brno_rrx_signoff_10, release_1_4 and release_1_5. The records of brno_rrx_signoff_7, release_1_2, brno_rrx_signoff_9, release_1_3, release_1_4 and release_1_5 name signoff 1.6d. We read the row as a locked limit that states signals on Metal1 to Metal5 for every net of a chip whose signal ports can only be bond pads, so it stays pending with the own check top-layer in its place.
