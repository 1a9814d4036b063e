Release 1.5: clean build of commit d398d9f (release_1_5)
========================================================

``make signoff THREADS=11`` ran under ``nice`` in a fresh clone of commit d398d9f with an empty build folder and an empty HOME, on the 15-core machine, from 16:35:01 to 19:36:45 (3 hours 2 minutes), with no stop and no change to the clone. It built both levels from RTL to GDS, ran both sign-offs and every own check, and make's exit status was 0. CI on d398d9f ran beside it from 16:35 to 17:00 (25.7 minutes, 16 passed, 0 failed).

The only change to the design since release 1.4 is the chip's core ring (tm2_wide_spacing_1): its TopMetal2 segments on the north and south edges are 8.5 um wide and 5 um apart, where they were 10 um and 2 um, so that the ring meets the kit's TopMetal2 wide-line spacing (TM2.bR). The lane, the RTL, the constraints and every other stage script are those of release 1.4, whose chip sign-off ran on commit e4baeb1 after the stale electrical row was removed.

Stages
------

From the files' times:

- Lane, synthesis to finished GDS and views: to 16:48. Its sign-off ran beside the chip's flow and ended at 16:59.
- Chip: synthesis and floorplan 16:48, grid 16:48, placement 16:49, clock tree to 16:56, global route to 16:59, detailed route 16:59 to 18:23 (84 minutes on 12 threads, 28 passes, ending with 0 violations), ECO to 18:46, setup stage to 19:06, finish and GDS 19:08, sign-off to 19:31, own checks to 19:37.

The detailed route's violations after each pass were the same as in release_1_4, pass for pass::

   16819 7495 7480 2136 1340 983 878 869 791 784 349 278 254
   213 207 205 127 230 20 14 10 10 2 2 2 2 2 0

Placement wns (-0.422 ns), the ECO's figures (func start -0.178 ns, after the electrical repair -2.828 ns, setup stage start -1.113 ns) and every sign-off figure below are also those of release 1.4, so the ring's change reached no stage below the grid except through the ring itself.

Sign-off
--------

- ``rrx_lane``: SIGNOFF PASS, 27 passed (setup +0.008 ns, hold +0.005 ns, as before).
- ``brno_rrx``: SIGNOFF OPEN (not signed off), 28 passed, open only ``routing`` on its ``top_layer`` item, the pending ``tool:`` row (34 signal port pins on the bond pads in TopMetal2, no routed wire above Metal5).

Chip figures from sign-off's report: setup +0.126 ns (func, slow; setup_slack_ns 0.125928), hold +0.029 ns (0.029103), clock slew 82.486 ps at typical, static IR drop 0.2445% on VSS (2.93 mV) and 0.21475% on VDD (2.58 mV) against 1.5%, power 56.799 mW, cell area 356,279 um2, wire 2,074,978 um, all 16,535 signal nets on Metal1 to Metal5. DRC, LVS and antennas pass. Sign-off's DRC note reads "not counted: 1290 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)", so sign-off runs the kit's recommended rules; its TM2.bR gave no marker on the ring of release 1.4 (see tm2_wide_spacing_1 for why).

Own checks
----------

All pass (make's exit status 0):

- reset, context read (6 edges for all 96 reads), chip utilization 52.28%, scan shift at both levels (lane chains 969 and 969, chip chains 4,374 and 4,374);
- flat timing: func setup +0.126 ns at slow, hold +0.005 ns at fast; shift +6.455 ns and +0.005 ns;
- clock tree: the lanes' insertion +0.013 to +0.038 ns from the chip registers' mean at slow; lane clock pin slew 0.382 to 0.398 ns at slow against views characterised at 0.518 ns;
- top layer: pass;
- TM2.bR on the finished GDS::

     brno_rrx: 357 TopMetal2 polygons, 283 wide parts, 0 spaces under 5.0 um over a run of more than 50.0 um
     TM2.bR PASS: no wide-line space under 5.0 um in brno_rrx

``make lane-reset-paths`` on the finished chip: lane reset release slack at slow +3.620, +2.630 and +2.829 ns.

What stays as it was
--------------------

The weak points of release_1_4 stand unchanged: the thin lane margins, the views' pessimistic clock slew, the detailed route's long tail at the knot of read selects in front of bank 2 (passes 13 to 15 above), the lanes' ``scan_en`` against the flow's 117.5 MHz budget, the mutant survivors, the bench's simulation time (60 s in this run) and the two never-acting lane pieces.
