Chip: the status registers' clock branches and a setup round, built to sign-off
==============================================================================

This record covers commit 359592b, which changes the clock-tree stage (flow/brno_rrx/5_cts.tcl), commit 2a58e77, which changes the lanes' clock balancing in the ECO stage (flow/brno_rrx/6_eco.tcl), commit 1ac5ebc, which adds a setup round after the ECO as a stage of its own (flow/brno_rrx/6_setup.tcl), and commits 43ab8bf and 5ce081d, which bring the pending list to the figures. The build ran in a fresh clone of 2a58e77, later brought to 1ac5ebc and 5ce081d, whose build folder was a copy of release 1.1's (release_1_1): make saw the lane's stages and the chip's stages up to placement with the inputs of release 1.1 and kept them, and built the chip again from the clock tree on. The lane's sign-off ran again on those databases. Times are wall-clock on this machine, with the thread counts that mk/chip.mk pins (4, and 12 for the detailed route and the ECO) and ``THREADS=11`` for sign-off.

Cause
-----

The clock-tree stage hangs each of the five status registers on a buffer of its own beside the register, at the north pads, and feeds that buffer from the tree point whose arrival is closest to 0.4 ns ahead of the mean. Those points were trunks near the root (``clknet_1_0_0``, ``clknet_1_1_0`` and ``clknet_1_1_1`` of ``core_clk_core_regs``), 1,200 to 1,600 um from the registers, so each trunk carried half the tree behind a long wire. The ECO routes every net with a non-default rule afresh in each round, and in a trial one of those trunks came back 0.216 pF heavier and moved half the tree's registers 1.0 ns later (brno_rrx_eco_4).

Change
------

Commit 359592b gives each status register's long wire a branch buffer of its own beside the chosen tree point's driver. The buffer is moved with each candidate point and tried as ``sg13g2_buf_8`` and ``sg13g2_buf_4``, among the sixteen nearest early enough points. Through the branch the levels near the root lie about 0.27 ns apart at the status registers (``clknet_0`` at 2.026 ns, ``clknet_1_0_0`` at 2.300 ns for ``status_core[0]``), so with ``sg13g2_buf_8`` alone and eight points the registers came 0.02 to 0.11 ns after the target. With both sizes and sixteen points the stage's log reads::

   STATUS mean of 2943 clk_core registers 2.59 ns
   STATUS status_core\[0\]$_DFF_PN0_ at 2.18 ns, target 2.19 ns, on a branch of sg13g2_buf_4 1398 um long from clknet_0_core_clk_core_regs
   STATUS status_core\[1\]$_DFF_PN0_ at 2.25 ns, target 2.19 ns, on a branch of sg13g2_buf_8 1492 um long from clknet_1_0_0_core_clk_core_regs
   STATUS status_core\[2\]$_DFF_PN0_ at 2.16 ns, target 2.19 ns, on a branch of sg13g2_buf_4 1112 um long from clknet_1_0_0_core_clk_core_regs
   STATUS status_core\[3\]$_DFF_PN0_ at 2.20 ns, target 2.19 ns, on a branch of sg13g2_buf_8 1448 um long from clknet_1_1_0_core_clk_core_regs
   STATUS status_core\[4\]$_DFF_PN0_ at 2.15 ns, target 2.19 ns, on a branch of sg13g2_buf_4 1354 um long from clknet_0_core_clk_core_regs

The branch nets are driven by a buffer whose only load is a buffer, so the trunk rule is not assigned to them, and the stage still puts it on 67 nets.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (the stage's own, slow corner)
   * - clock tree
     - 5 min
     - setup -0.512 ns (-0.544 ns in release 1.1)
   * - global route and its repairs
     - 14 min
     - 0 overflow on every layer, without ``-allow_congestion``; setup -0.643 ns after the check round (-0.744 ns in release 1.1)
   * - detailed route
     - 53 min on 12 threads
     - the router ended on its own with 0 violations; 44 antenna nets
   * - ECO
     - 46 min on 12 threads
     - see below
   * - finish and GDS
     - 2 min
     -
   * - setup round
     - 5 min
     - see below
   * - finish and GDS, again
     - 2 min
     -
   * - chip sign-off
     - 22 min on 11 threads, each time
     - see below

On the global-routed database, with placement estimates, the lanes stood -0.107 to -0.059 ns from the chip registers' mean at slow and +0.004 to +0.049 ns at fast, and the status buffers 0.44 to 0.54 ns ahead of the mean at slow.

ECO
---

The first ECO run of this build used commit 359592b's balancing, which buffers a lane that is more than 0.1 ns early. On the extracted routed database the lanes came 0.201 to 0.211 ns early at slow, and the ``sg13g2_buf_2`` at each clock pin added 0.381 to 0.428 ns::

   LANE CLOCK u_core.lanes\[0\].lane: -0.211 ns from the chip registers' mean of 2.643 ns before balancing
   LANE CLOCK u_core.lanes\[0\].lane: lane_clock_buffer_04847 adds 0.428 ns, 0.218 ns from the mean

That would have left the lanes 0.17 to 0.22 ns late at slow and later at fast, where the lanes come about 0.09 ns later against the chip registers (release_1_1). The run was stopped in its func round, and commit 2a58e77 buffers a lane only when it is more than 0.25 ns early. The ECO then ran through; its rounds, each in a session with one corner::

   ECO 6_eco_func_start slow setup -2.868 tns -7.105 hold 0.058 slew 154 cap 43 fanout 4
   LANE CLOCK 0 buffers at the lanes' clock pins
   LONG NETS 57 nets over their slew or capacitance limit on the extracted wires
   ANTENNA 44 nets over the ratio before the ECO
   ECO 213 new or resized cells, 355 nets to route again, 67 of them nets with a non-default rule
   ECO 62 new or resized cells, 191 nets to route again, 67 of them nets with a non-default rule      (shift)
   ECO 6_eco_check fast setup 3.946 tns 0.000 hold -0.095 slew 14 cap 19 fanout 3
   HOLD MEND ring_dout: -0.095 ns, a delay cell at pad_west_03_ring_dout/c2p
   HOLD MEND ring_dout: 0.011 ns, a delay cell at pad_west_03_ring_dout/c2p
   ECO 6_eco_electrical slow setup -1.149 tns -1.200 hold 0.115 slew 42 cap 20 fanout 3
   LONG NETS 7 nets over their slew or capacitance limit on the extracted wires
   ECO 26 new or resized cells, 100 nets to route again, 67 of them nets with a non-default rule
   ECO 6_eco_func_slow_after slow setup -0.099 tns -0.163 hold 0.109 slew 14 cap 14 fanout 2
   ANTENNA 31 nets over the ratio after the ECO
   ECO 6_eco_func_fast_after fast setup 3.946 tns 0.000 hold 0.051 slew 14 cap 14 fanout 2

The start's -2.868 ns is lane 0's ``frozen`` output into ``ctx_new[0]`` through an ``sg13g2_nor2_1`` that drives 611 fF of routed wire with a 7.8 ns slew; the func round's electrical repair took it out. The 14 slew and capacitance pins left after the ECO are the output pads' board pins, which sign-off judges by ``[[timing.macro_pin]]``. The setup miss of -0.099 ns after the ECO is lane 1's reset (below).

Sign-off after the ECO
----------------------

``signoff run signoff/brno_rrx.toml --record -j 11`` on the chip finished from the ECO's database, first with the pending list of commit 2a58e77 and then with that of commit 43ab8bf: SIGNOFF OPEN, 26 passed, with routing (the ``tool:`` row), antenna and slack open. The lane's sign-off on its reused databases: SIGNOFF PASS, 27 checks, setup +0.153 ns, hold +0.023 ns.

Slack missed setup by 0.068 ns at slow in func on 2 of 6,626 endpoints, lanes 1 and 0's ``rst_n`` (-0.068 and -0.034 ns). Each lane's reset leaves its synchronizer's second stage, passes the synchronizer's scan bypass multiplexer (an ``sg13g2_mux2_2`` driving 445 fF for lane 1 and 498 fF for lane 0, 1.41 and 1.58 ns of slew), an ``sg13g2_o21ai_1`` (112 fF) and an inverter (164 and 237 fF), and reaches the lane's ``rst_n``, where the lane's view asks 1.507 ns of setup. The ECO's setup repair estimates the nets that it changes on Steiner trees and met this path at +0.102 ns in the func round; the rounds after it routed these nets again. Own flat timing read -0.482 ns at slow on lane 1's reset into the lane's Viterbi metric registers, and the own clock-tree check passed (lanes -0.181 to -0.192 ns at slow, +0.023 to +0.034 ns at fast).

Setup round
-----------

Commit 1ac5ebc adds a stage after the ECO (``make chip-setup``, 4 threads). It reads the ECO's procedures from its script, extracts the ECO's database, runs one ``repair_setup`` pass at slow on those parasitics (the ECO's Steiner-estimate form, margin 0.1 ns), routes what changed with the ECO's own routing procedure, saves ``6_setup.odb`` and reports every mode and corner; finish now reads that database. A trial of the same round on this ECO database gave the same figures as the stage itself::

   SETUP ROUND 13 procedures read from the ECO's script
   ECO 6_setup_start slow setup -0.099 tns -0.163 hold 0.109 slew 14 cap 14 fanout 2
   ECO 3 new or resized cells, 73 nets to route again, 67 of them nets with a non-default rule
   ECO 6_setup_func_slow_after slow setup 0.151 tns 0.000 hold 0.103 slew 14 cap 14 fanout 2
   ANTENNA 31 nets over the ratio after the setup round
   ECO 6_setup_func_fast_after fast setup 3.946 tns 0.000 hold 0.051 slew 14 cap 14 fanout 2
   ECO 6_setup_shift_slow_after slow setup 6.394 tns 0.000 hold 0.103 slew 14 cap 14 fanout 2
   ECO 6_setup_shift_fast_after fast setup 7.241 tns 0.000 hold 0.050 slew 14 cap 14 fanout 2

The repair resized three cells upwards. The stage took about 5 minutes.

Sign-off after the setup round
------------------------------

``signoff run signoff/brno_rrx.toml --record -j 11`` on the chip finished from ``6_setup.odb``, first with the pending list of commit 1ac5ebc, where only the stale slack row failed (``nothing fails under the pending row brno_rrx:slack: remove the row``), and then with that of commit 5ce081d: SIGNOFF OPEN, 27 passed, with antenna and routing (its ``tool:`` row) open.

.. list-table::
   :header-rows: 1

   * - check
     - release_1_1
     - after the ECO
     - after the setup round
   * - slack
     - recovery -0.212 ns (func, slow, 18 endpoints); hold -0.078 ns (fast, one scan path)
     - setup -0.068 ns (func, slow, 2 endpoints, the lanes' ``rst_n``); recovery +0.208 ns; hold +0.069 ns (fast)
     - passes: setup +0.256 ns (func, slow, lane 0's ``rst_n``), recovery +0.205 ns, output setup +0.371 ns, hold +0.070 ns (fast); every mode and corner met
   * - electrical
     - 91 slew and 16 capacitance pins over at slow
     - passes: 0 pins over at every mode and corner
     - passes
   * - antenna
     - 23 nets
     - 31 nets
     - 31 nets
   * - routing
     - only top_layer (``tool:`` row)
     - only top_layer (``tool:`` row); 0 of 16,396 signal nets open, 0 shorts, 0 rule violations
     - only top_layer (``tool:`` row)
   * - clocks
     - pass
     - pass (16 items); clk_sample port skew 0.408 ns at slow, 0.560 ns at fast (limit 0.75 ns)
     - pass
   * - DRC, LVS, equivalence, rtl, crossings, sdc, constraints, exceptions, grid, power, IR drop, gatesim, bench, mutants, coverage, goals
     - pass
     - pass
     - pass
   * - verdict
     - SIGNOFF OPEN, 25 passed
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 27 passed

Figures after the setup round: power 56.27 mW, cell area 356,090 um2, wire length 2,030,900 um, 18,437 timed endpoints, die 6,456,681 um2.

Own checks
----------

``make -k own-checks`` after the setup round: reset-xcheck, context-read, chip-utilization, scan-shift-final (lane chains of 969 and 969 flops, chip chains of 4,374 and 4,373 flops, 256 and 257 bits compared with 0 wrong), clock-tree and top-layer pass; flat-timing fails.

::

   corner slow: chip registers 2607: insertion 1.790 to 3.013 ns, mean 2.695 ns
   u_core.lanes[0].lane: -0.207 ns, lanes[1]: -0.197 ns, lanes[2]: -0.197 ns from the chip's mean, within 0.25 ns
   corner fast: chip registers 2607: insertion 0.697 to 1.233 ns, mean 1.077 ns
   u_core.lanes[0].lane: +0.006 ns, lanes[1]: +0.016 ns, lanes[2]: +0.015 ns from the chip's mean, within 0.25 ns
   CLOCK TREE PASS

   mode   corner           setup (ns)  hold (ns)  unannotated
   func   slow_1p08V_125C      -0.115      0.167           34
   func   typ_1p20V_25C         3.025      0.069           34
   func   fast_1p32V_m40C       4.338      0.005           34
   shift  slow_1p08V_125C       6.394      0.168           34
   shift  typ_1p20V_25C         6.914      0.069           34
   shift  fast_1p32V_m40C       7.241      0.005           34
   FLAT TIMING FAIL

Flat timing's worst path is lane 0's reset, from its synchronizer into the lane's Viterbi metric registers (``u_core.lanes[0].lane/viterbi.metrics.words[5].value[11]_reg``, a recovery check inside the lane). Sign-off meets the same reset at lane 0's pin with +0.256 ns through the lane's view, so flat timing reads it 0.371 ns worse (after the ECO alone the gap on lane 1 was 0.414 ns). The lane's views are written with its nominal parasitics at every corner, while sign-off scales capacitance by 1.12 at slow; that listed weakness makes the view's setup at ``rst_n`` optimistic at slow and may account for part of the gap. It was not measured apart.

Not done
--------

- The flat-timing miss is not repaired: the lane's reset tree inside the lane and the chip's drivers in front of it are sized and timed in different runs, and the lane's views are not yet extracted at each corner.
- Only the ECO's func round repairs antennas; the shift, check and electrical rounds and the setup round route nets again and add cells but no diodes. Which round made each of the 17 buffer nets among the 31 was not traced.
- The lane's views still use its nominal parasitics at every corner.
- The build reused release 1.1's lane and placement databases through make's digests; it is not a clean build from an empty folder.
