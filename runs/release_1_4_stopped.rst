Release 1.4, first build of commit 015ee81, stopped before the chip's sign-off (release_1_4_stopped)
====================================================================================================

``make signoff THREADS=11`` ran in a fresh clone of commit 015ee81 with an empty build folder and an empty HOME, on the 15-core machine, from 21:12:16. It was stopped at 00:13 in the chip's detailed route, to land the work before the session's end, so the chip has no sign-off verdict from this commit yet and release 1.4 is still to be built. The commit carries every flow change since release 1.3: the lane reset cone beside each lane's ``rst_n`` pin, the tree-stage step for leaves across a macro and the removal of the setup stage's leaf move, the lane views at the chip's clock slew, and the post-route procedure file. For most of the run other jobs shared the machine: CI on the same commit until 22:04, and a rebuild of commit 985a12c (brno_rrx_place_14, brno_rrx_setup_stage_1) under ``nice -n 10``.

Lane
----

The lane was built from RTL to its views from 21:12 to 21:41 (detailed route 21:14 to 21:39), and its finished DEF is byte for byte the one of the rebuild of commit 985a12c. Its views now carry the chip's clock slew at ``clk``::

   corner    clk slew   latest insertion (rise/fall)   before, sharp edge
   slow      0.518      1.741 / 1.757 ns               1.551 / 1.569 ns
   typical   0.401      1.103 / 1.125 ns               0.982 / 1.004 ns
   fast      0.331      0.749 / 0.754 ns               0.668 / 0.677 ns

The lane's sign-off ran beside the chip's flow and ended at 22:05::

   SIGNOFF PASS rrx_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Setup +0.008 ns and hold +0.005 ns, power 9.47 mW, branches 98.67%, mutants 93.3% (95.0% in control), as in release 1.3. The bench's runs took 102.8 s of simulation.

Chip, up to the stop
--------------------

Synthesis 21:41, placement 21:43, clock tree 22:01 (18 minutes beside CI), global route 22:09, then detailed route on 12 threads.

.. list-table::
   :header-rows: 1

   * - stage (slow)
     - release 1.3's flow, rebuild of 985a12c
     - commit 015ee81
   * - placement
     - wns -0.495, tns -1.227 ns
     - wns -0.500, tns -1.243 ns
   * - clock tree
     - wns -0.502, tns -3.994 ns
     - wns -0.490, tns -3.842 ns
   * - global route, after func repair
     - wns -0.822, tns -6.476 ns, overflow 0
     - wns -0.869, tns -7.233 ns, overflow 0
   * - global route, check session
     - wns -0.646, tns -4.745 ns
     - wns -0.659, tns -4.615 ns
   * - global route, shift hold after repair
     - +0.031 ns
     - +0.033 ns
   * - global route, wire
     - 2,369,282 um
     - 2,339,416 um

The worst func endpoints at global route are the output port's, which release 1.3 met by +0.375 ns at sign-off after its ECO. Against brno_rrx_place_14, which had the same placement and tree steps but read the old views, func repair ended at -0.869 ns against -0.668 ns, and the check session reads -0.659 against -0.666 ns. In both, the eight worst endpoints of the func report are the output port's boundary registers (``out_data_core[3]`` at -0.869 ns here, ``out_data_core[0]`` at -0.733 ns there) and its ports, and no lane path is among them.

Each lane's reset path at slow on the global-route database, placement parasitics: +3.860, +3.934 and +3.778 ns for lanes 0, 1 and 2, each from its synchronizer's second stage (release 1.3 met lane 0's by +0.268 ns at sign-off, through 1.7 mm of wire). The tree stage moved or split the same nine leaves as in brno_rrx_place_14 and one more after the clock gates. On the global-route database one leaf lies over 100 um from its loads' centre, ``clkbuf_4_2__f_u_core.context_store.lane\[2\].port.read_clk`` at 115 um (its farthest load 138 um), which the step had not moved at the tree stage, so a later step of the stage changed its loads. The lanes' clock slew at global route, placement parasitics, is 0.518, 0.401 and 0.331 ns at lane 1, the figures that the views use.

Detailed route
--------------

The chip's detailed route started at 22:09 on 12 threads and was stopped after 26 passes and 2 hours 4 minutes, with 2 violations left that the last five passes had not cleared. Violations after each pass::

   16067 6946 6448 1545 866 720 511 383 350 202 97 40 20 14 14 12 12 12 9 8 8 2 2 2 2 2

The rebuild of commit 985a12c (release 1.3's flow) took 33 passes and 2 hours 8 minutes on the same machine to reach 0, where release 1.3 took 54 minutes. From about the tenth pass on, both ran on little more than one core (load average near 1), so the route stage's time on this machine is set by the router's last passes rather than by the other jobs. Release 1.3's build time of 3 hours 37 minutes therefore does not hold here, and release 1.4 needs a session of its own with about 5 hours for the build.

Not run
-------

The chip's ECO, setup and finish stages, both sign-off runs of the chip, the own checks and ``make lane-reset-paths`` did not run from this commit. The routed figures of items that the views' clock slew, the reset cone and the leaf step should change (clock slew at the lanes' pins with sign-off's parasitics, the reset paths after routing, clock slew at typical) are therefore not measured yet.
