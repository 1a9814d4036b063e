Release 1.2: clean build of commit 8234060 (release_1_2)
========================================================

``make signoff THREADS=11`` ran in a fresh clone of commit 8234060 with an empty build folder and an empty HOME, on the 15-core machine, from 01:45:05 to 04:17:19 (2 hours 32 minutes), with no stop and no change to the clone. It built both levels from RTL to GDS, ran both sign-offs and the own checks. make's exit status was 2, because the chip's own check flat-timing failed.

The run began this way so that the release starts from nothing: the machine of the session had no build folder left.

Stages
------

From the files' times:

- Lane, synthesis to finished GDS and views: 01:45 to 01:57. The lane's sign-off ran beside the chip's flow and ended at 02:07.
- Chip: synthesis 01:57, placement 01:58, clock tree 02:04, global route 02:11, detailed route 02:11 to 03:09 (58 minutes on 12 threads, ending with 0 violations), ECO 03:09 to 03:30, setup stage to 03:41 (its last save), finish and GDS 03:42, sign-off to 04:11, own checks to 04:17.

The ECO and the setup stage repeated brno_rrx_signoff_7's figures line for line (the ECO's reports below match that record), so the fixed thread counts gave the same databases up to the setup stage. The setup stage differs: it is the first build of 5da8909, which puts a diode only at each pin that the antenna check marks as over.

Setup stage
-----------

::

   DRIVER BUFFER 2 nets over their slew or capacitance limit on the extracted wires
   ANTENNA 55 nets over the ratio before round 1
   ANTENNA 58 diodes placed
   ANTENNA 6 nets over the ratio before round 2
   ANTENNA 4 diodes placed
   ANTENNA 3 nets over the ratio before round 3
   ANTENNA 1 diodes placed
   ECO 6_setup_func_slow_after slow setup -0.032 tns -0.032 hold 0.129 slew 17 cap 15 fanout 1
   ANTENNA 2 nets over the ratio after 6_setup
   ECO 6_setup_func_fast_after fast setup 4.091 tns 0.000 hold 0.051 slew 14 cap 15 fanout 1

63 diodes in all, where brno_rrx_signoff_7 placed 175. In every round the same two clock trunks were over the ratio and got no diode (``clknet_3_1_0_core_clk_core_regs`` at ``u_core.context_store.lane[0].port.read_gate.gate/CLK`` and ``clknet_4_4_0_core_clk_core_regs`` at ``clkbuf_slew_6/A``). The stage's -0.032 ns is ``u_core.lanes[1].frame_unit.shift[6]`` to ``pol_flip`` on the flow's extraction and the kit's cell Liberty.

Diode displacement was read afterwards from the setup stage's database (a script outside the repository, not kept): each of the 63 diodes lies within 15.6 um of its gate. The nets that the diodes' routing took far around are the cause of the electrical misses below: ``_00061_`` (from the ``sg13g2_mux4_1`` ``_09989_`` to ``u_core.context_store.lane[0].port.ctx_rdata[46]``, 640 um apart) had 0.152 pF of wire on the ECO's extraction at slow and 0.544 pF with its diode ``ANTENNA_SETUP_1_1``.

Sign-off
--------

``signoff run signoff/brno_rrx.toml --record -j 11`` (signoff 1.6d), with the cell Liberty that sign-off takes for this kit by default (the flow scripts' platform copy, revision 0.1.3)::

   SIGNOFF OPEN brno_rrx (not signed off): 25 passed; open: routing, antenna, clocks, electrical;
   not applicable: lock, frozen, rebuilt, faults, record

Every check that failed stood under its pending row, so the verdict is OPEN.

- slack passes: func setup +0.226 ns at slow (``u_core.lanes[1].frame_unit.shift[6]`` to ``pol_flip``), recovery +0.232 ns, output setup +0.407 ns, hold +0.068 ns at fast (lane 0's frame unit into its buffer SRAM's ``A_DIN[3]``), output hold +0.075 ns (``ring_dout``), shift hold +0.068 ns.
- antenna, open: the 2 clock trunks above (447.74 on Metal2 and 254.02 on Metal3, at most 200).
- electrical, open: at slow 3 pins over the slew limit on ``_00061_`` (3.673 ns against 2.507 ns, at ``ctx_rdata[46]``'s D and its diode) and ``_09989_/X`` over the capacitance limit at every corner (547.2 fF at slow against 300). Sign-off notes that it counts antenna diodes as capacitance and not as fanout.
- clocks, open: clock slew 152.87 ps at typical against 150 ps at 4 of 2,933 pins, the leaf of ``clkbuf_3_6__f_u_core.lanes[1].frame_unit.shift_clk``, in both modes.
- routing, open: only the ``tool:`` row top_layer (34 signal ports on the bond pads in TopMetal2), unchanged in signoff 1.6d.
- Pass: size, design, placement, structure, crossings, parasitics, grid, bench, corners, equiv, constrained, sdc, exceptions, coverage, macros, rtl, gatesim, power (56.29 mW), ir (0.210%), mutants (93.3%, 95.0% in control), lvs, drc, levels, goals. Cell area 358,603 um2, wire 2,064,899 um, 0 router violations.

The lane: ``SIGNOFF PASS rrx_lane: 27 passed``, setup +0.153 ns, hold +0.023 ns, the same as release 1.1.

Own checks
----------

reset-xcheck, context-read, chip-utilization, scan-shift-final (lane and chip), clock-tree and top-layer pass. clock-tree: chip registers' mean 2.663 ns at slow, lanes -0.170 to -0.181 ns from it; at fast lanes within 0.005 ns of 1.084 ns.

flat-timing fails::

   mode   corner           setup (ns)  hold (ns)  unannotated
   func   slow_1p08V_125C      -0.032      0.130           34
   func   typ_1p20V_25C         3.028      0.069           34
   func   fast_1p32V_m40C       4.326      0.005           34
   shift  slow_1p08V_125C       6.364      0.130           34
   shift  typ_1p20V_25C         6.896      0.069           34
   shift  fast_1p32V_m40C       7.229      0.005           34
   FLAT TIMING FAIL

The worst func path is the one that sign-off reads at +0.226 ns. The difference, 0.258 ns, comes from the cell libraries: sign-off's timing script (its ``sta.tcl`` in the run's timing folder) reads ``sg13g2_stdcell_slow_1p08V_125C.lib`` from the flow scripts' platform, revision 0.1.3 of June 2025, and the flow, the lane's views and this check read the installed kit's, revision 0.1.4 of November 2025. The two differ mostly in the input pins' capacitance: 0.1.3 gives one value for each pin, 0.1.4 a range, whose top is higher by a median of 9% and by up to 65% over the 412 ranges of the slow file (compared by a one-off script, not kept); the delay tables agree to about four digits. On release 1.2's chip, ``signoff run --only slack`` with the kit's revision at every corner (in a clone of the next commits' sign-off configuration, on this build's folder) reads func setup -0.032 ns, the flat check's figure, and hold +0.045 ns. On release 1.2's lane, ``signoff run --only timing`` with the kit's revision reads setup +0.008 ns and hold +0.005 ns, where the default reads +0.153 and +0.023 ns. Since the commit after this record, sign-off reads the kit's revision at both levels.

What this release settles and what it leaves
--------------------------------------------

- It is the first build from an empty folder since release 1.1 that ran through without a stop. The lane is signed off; the chip is OPEN on four checks.
- The antenna rounds' diodes are down to the violating pins (63, from 175); the two trunks are left, since the rounds gave trunks no diode.
- The clock slew miss is traced: the tree stage placed the leaf buffer ``clkbuf_3_6__f_u_core.lanes[1].frame_unit.shift_clk`` at (1434, 673) um, above lane 1's frame buffer SRAM (y 450 to 641 um), and its four registers lie at y 389 to 427 um below the macro, so the router took the leaf around it (0.164 pF of wire).
- The electrical misses come from routing again the nets that get diodes, with nothing after that to repair them.
