Chip: clean build with the new lane views, antenna rounds and driver buffers (brno_rrx_signoff_7)
==================================================================================================

The build ran in a fresh clone with an empty build folder, on the 15-core machine, and was resumed twice after a stage stopped. Each time the clone was brought forward to a later commit that changed only the stopped stage's script, and make rebuilt that stage and the ones after it through its digests:

- 18:59:41, ``make signoff THREADS=11`` at commit f43a0b6; commits 2bb57ae and 6d70044 (the setup stage and the ECO's clock-diode rule) were pulled in before the ECO began. The lane was built to GDS and views (to 19:15:50), the lane's sign-off ran beside the chip (SIGNOFF PASS, 27 checks, done 19:29), and the chip went through synthesis, floorplan, placement, clock tree (to 19:26:14), global route (to 19:33:22) and detailed route (to 20:44:14, 71 minutes on 12 threads, with a CI run beside it for 25 minutes). The ECO stopped at 20:58 in its func round: ``repair_antennas`` ended with ``[ERROR GRT-0183] Net net5030: heap underflow during 3D maze routing``, after ``GRT-0273 Disabled NDR (to reduce congestion)`` on two clock trunks. make then ran the own checks, which failed for want of the chip's databases.
- 21:17:34, commit 6cbb2f2 (no antenna repair in the ECO; antenna rounds after the setup round that place diodes themselves): ``make chip-finish``, then ``make signoff-chip`` and ``make -k own-checks``. The ECO ran through (21:17 to about 21:50). The setup round's repair reached only -0.638 ns on its Steiner estimates, at ``u_core.registers.data_low[7]`` through ``_08074_`` (``sg13g2_o21ai_1`` driving 0.483 pF with a 7.18 ns slew), and the run was stopped by hand at 21:53, during the first antenna round.
- 21:55, commit 896d9db (a buffer at the driver of each net still over a limit): the setup stage stopped at once with ``[ERROR EST-0104] inconsistent parasitics state``, because the buffers were put in by odb ahead of ``repair_timing``.
- 22:00:11, commit 1e7a051 (the same buffers by ``insert_buffer``): the setup stage ran through (to 22:26:51), finish (to 22:28:59 with the GDS), the chip's sign-off and the own checks.

Every stage read the same files as at commit 1e7a051, so the databases are those that make builds from that commit, if each stage repeats at its fixed thread count as earlier builds did. This is not one uninterrupted run from an empty folder, so it is not called a release.

Lane views
----------

The lane's views are those of runs/rrx_lane_views_1.rst: each corner's parasitics, and the slow view characterised at a 0.6 ns input slew with ``max_transition : 0.6`` on each data input. The lane's netlist and database are unchanged from release 1.1.

ECO and setup stage
-------------------

The ECO's own reports (openroad, one corner a session, the corners' scaled parasitics)::

   ECO 6_eco_func_start slow setup -1.652 tns -33.955 hold -0.063 slew 103 cap 34 fanout 1
   LANE CLOCK u_core.lanes\[0\].lane: -0.166 ns from the chip registers' mean of 2.628 ns before balancing
   LANE CLOCK u_core.lanes\[1\].lane: -0.156 ns from the chip registers' mean of 2.628 ns before balancing
   LANE CLOCK u_core.lanes\[2\].lane: -0.167 ns from the chip registers' mean of 2.628 ns before balancing
   LONG NETS 57 nets over their slew or capacitance limit on the extracted wires
   HOLD MEND 2 delay cells where hold repair left endpoints short
   LONG NETS 4 nets over their slew or capacitance limit on the extracted wires
   ECO 6_eco_func_slow_after slow setup -2.000 tns -3.772 hold 0.134 slew 18 cap 16 fanout 0
   ECO 6_eco_func_fast_after fast setup 4.097 tns 0.000 hold 0.051 slew 15 cap 16 fanout 0

No lane got a clock buffer (all within 0.25 ns). The 103 slew pins at the ECO's start include the lanes' data inputs over the new 0.6 ns limit. After the ECO two nets were still over the slew limit, each from an ``sg13g2_o21ai_1`` to the one buffer that the electrical round had put on it, and the worst setup path ran through the first (-2.000 ns).

The setup stage (commit 1e7a051)::

   DRIVER BUFFER 2 nets over their slew or capacitance limit on the extracted wires
   DRIVER BUFFER driverbuf_1 after _08074_ (sg13g2_o21ai_1) on _00719_, 1 loads
   DRIVER BUFFER driverbuf_2 after _08110_ (sg13g2_o21ai_1) on _00701_, 1 loads
   repair_timing: final WNS -0.054 ns on Steiner estimates (u_core.lanes\[2\].lane/scan_en)
   ANTENNA 55 nets over the ratio before round 1
   ANTENNA 175 diodes placed
   ANTENNA 2 nets over the ratio before round 2
   ANTENNA 0 diodes placed
   ECO 6_setup_func_slow_after slow setup -0.130 tns -0.218 hold 0.131 slew 25 cap 16 fanout 19
   ECO 6_setup_func_fast_after fast setup 4.102 tns 0.000 hold 0.048 slew 14 cap 15 fanout 19

The first antenna round's router took 21 minutes on 12 threads and ended with 0 violations. The two nets left are clock trunks with a non-default rule, which get no diode. The stage's -0.130 ns is on func paths that sign-off holds by case analysis (``scan_en`` low); sign-off's slack check passes (below).

A fault of the antenna rounds: ``check_antennas`` lists every gate pin of a net that it finds over and marks only the pins that break the rule, and the rounds put a diode at every listed pin: 175 diodes for 55 nets, where 60 pins broke the rule (parsed afterwards from the ECO's report of the same database). The extra diodes are the cause of the slew misses below. The script was corrected after this build, in the commit that adds this record, and that correction has not been built yet.

Sign-off
--------

``signoff run signoff/brno_rrx.toml --record -j 11``, from 22:29 to about 23:00 (DRC 1,642 s)::

   SIGNOFF FAIL brno_rrx (not signed off): 25 passed; failed: clocks, electrical; open: routing, antenna;
   not applicable: lock, frozen, rebuilt, faults, record

- slack passes at every mode and corner: func setup +0.136 ns at slow (``u_core.lanes[1].frame_unit.shift[6]`` to ``pol_flip``), recovery +0.145 ns (core reset synchroniser into lane 2's frame unit), output setup +0.402 ns, hold +0.068 ns at fast (lane 0's frame unit into its buffer SRAM's ``A_DIN[3]``), output hold +0.075 ns (``ring_dout``).
- antenna, open: 2 nets, both clock trunks with the tree's rule: ``clknet_3_1_0_core_clk_core_regs`` (451.60 on Metal2) and ``clknet_4_4_0_core_clk_core_regs`` (254.02 on Metal3). brno_rrx_signoff_6 had 31.
- electrical, failed: at slow 11 pins over the slew limit (worst ``ANTENNA_SETUP_1_52/A`` and ``_09776_/A1``, 2.626 ns against 2.507 ns: one net that got a diode at each of its listed gate pins) and 2 over the capacitance limit (``u_core.context_store.lane[1].port.request_data[30]`` 407.2 fF, ``u_core.registers.data_low[9]`` 302.1 fF, against 300 fF); at typical and fast the first of these.
- clocks, failed: clock slew 152.87 ps at the typical corner against 150 ps at 4 of 2,933 clock pins (``u_core.lanes[1].frame_unit.shift[17]`` and others on that leaf), in both modes. Not traced.
- routing, open: only the ``tool:`` row top_layer (the 34 signal ports on the bond pads in TopMetal2), the same in signoff 1.6d as before; tried again on brno_rrx_signoff_6's database with ``--only routing`` as well.
- Pass: size, design, placement, structure, crossings, parasitics, grid, bench, corners, equiv, constrained, sdc, exceptions, coverage, macros, rtl, gatesim, power (56.28 mW), ir, mutants, lvs, drc, levels, goals. Cell area 359,213 um2, wire 2,063,826 um.

The chip's pending list in the clone was that of brno_rrx_signoff_6, without rows for electrical and clocks, so the verdict is FAIL; signoff/pending now lists both.

Own checks
----------

``make -k own-checks``: reset-xcheck, context-read, chip-utilization (52.29%), scan-shift-final (lane and chip), clock-tree and top-layer pass. clock-tree: lanes -0.167 to -0.178 ns at slow and -0.004 to +0.006 ns at fast against the chip registers' mean (2.666 ns at slow).

flat-timing fails::

   mode   corner           setup (ns)  hold (ns)  unannotated
   func   slow_1p08V_125C      -0.130      0.131           34
   func   typ_1p20V_25C         3.025      0.069           34
   func   fast_1p32V_m40C       4.324      0.005           34
   shift  slow_1p08V_125C       6.369      0.131           34
   shift  typ_1p20V_25C         6.899      0.069           34
   shift  fast_1p32V_m40C       7.231      0.005           34

Lane 0's reset recovery, -0.115 ns in brno_rrx_signoff_6, now reads +0.083 ns flat on the worst reset path (core reset into lane 2's frame unit). The func miss at slow is ``u_core.lanes[1].frame_unit.shift[6]`` to ``u_core.lanes[1].frame_unit.pol_flip``, two chip registers, with a 1.327 ns clock-to-output at ``shift[6]`` and a hold delay cell (``hold2851``, 1.018 ns) on the path. The setup stage's own report reads the same -0.130 ns, while sign-off reads +0.136 ns as its worst func setup at slow on the same start and end points. The cause of that difference was not found in this session.

The 34 unannotated nets are the port nets between bond pad and pad cell, as before.
