Release 1.4, build of commit 8fa69ba with the chip repairs, stopped in the detailed route (release_1_4_stopped_2)
==============================================================================================================

The release build of the two chip repairs ran ``make signoff THREADS=11`` in one fresh clone with an empty build folder and an empty HOME on the 15-core machine, at three commits in turn:

- commit 33eba35, from 12:20:44: the lane from RTL to its views and sign-off, and the chip to placement. The chip's tree stage stopped at 12:53 (brno_rrx_cts_3).
- commit 4829f0a, from 12:59:54, in the same folder: make's input digests kept the lane and the chip's placement, whose inputs were unchanged, and redid the tree stage onwards.
- commit 8fa69ba, checked out in the clone at 14:34 during the detailed route: it changes only the post-route procedure file, which the detailed route does not read, and which the ECO and setup stages' digests would have taken in.

A first clean build of commit f97037f (from 11:40) had stopped at the same line of the tree stage at 12:13.

Lane
----

The lane's finished DEF is byte for byte that of brno_rrx_signoff_10 and release_1_4_stopped, and its sign-off ran beside the chip's flow and ended at 13:10::

   SIGNOFF PASS rrx_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Setup +0.008 ns and hold +0.005 ns at sign-off, power 9.47 mW.

Chip, up to the stop
--------------------

Synthesis 12:37, placement 12:38, clock tree 13:06 (after the rerun), global route 13:09, then detailed route on 12 threads.

.. list-table::
   :header-rows: 1

   * - stage (slow)
     - brno_rrx_signoff_10, commit 21a1258
     - this build
   * - placement
     - wns -0.500, tns -1.243 ns
     - wns -0.422, tns -0.422 ns
   * - clock tree
     - wns -0.490, tns -3.842 ns
     - wns -0.405, tns -2.610 ns
   * - global route, after func repair
     - wns -0.869, tns -7.233 ns, overflow 0
     - wns -0.568, tns -5.626 ns, overflow 0
   * - global route, check session
     - wns -0.659, tns -4.615 ns
     - wns -0.520, tns -5.649 ns
   * - global route, shift hold after repair
     - +0.033 ns
     - +0.031 ns
   * - global route, wire
     - 2,339,416 um
     - 2,343,974 um

Every status register's clock came within 0.05 ns of its target (2.14 to 2.23 ns against 2.18 ns).

Detailed route
--------------

The detailed route started at 13:09:51 on 12 threads. After pass 12 it no longer converged: 172, 161, 161, 155 and 155 violations, each pass taking 5 to 11 minutes, and pass 17 rose to 769. The build was stopped at 15:11, after 2 hours 1 minute of detailed route, so that the work could land in time. brno_rrx_signoff_10's route on the same flow ended with 0 violations after 29 passes in 74 minutes, with every pass after its 12th under 6 minutes.

Violations after each pass, with the time each pass's report was written::

   pass   violations   report written
   1      8,068        13:15
   2      8,026        13:18
   3      2,220        13:24
   4      1,579        13:29
   5      1,224        13:35
   6      1,198        13:39
   7      1,131        13:43
   8      1,107        13:50
   9      1,039        13:59
   10     598          14:11
   11     385          14:22
   12     172          14:34
   13     161          14:43
   14     161          14:52
   15     155          14:58
   16     155          15:02
   17     769          15:07

From pass 12 on, every violation lay in one window of about 60 x 70 um (x 1,328 to 1,391 um, y 885 to 956 um; pass 17's 769 as well), at the west mouth of the channel between bank 3 (top edge at y 848.3 um) and bank 2 (bottom edge at y 933.7 um), 121 of 161 of them on Metal2. The nets are bank read data (bank 3's ``read_data[27]``, ``[31]`` and ``[5]``, bank 2's ``read_data[5]``) and the select logic beside them. Placement put 229 cells into the 80 x 80 um around it (3,391 um2 of cells, 53% of the area; 56 ``sg13g2_o21ai_1``, 38 ``sg13g2_mux4_1``, 32 ``sg13g2_buf_4``), and brno_rrx_signoff_10 had a similar cluster there (215 cells, 48 ``sg13g2_mux4_1``) that its router cleared by pass 29. Global route showed no overflow there. A lower cell density at the channel mouths is the change to judge at the next trial.

Not reached
-----------

The ECO and setup stages, the finish and GDS, the chip's sign-off and the own checks did not run, so the repaired chip has no sign-off verdict, and the driver buffer change of commit 8fa69ba has not yet been seen at work.
