Release 1.0: commit ec52b28
===========================

Release 1.0 is commit ec52b28. Its figures come from ``make signoff THREADS=11`` in a fresh clone of that commit, on the 15-core machine. The rrx_lane level is signed off (SIGNOFF PASS). The brno_rrx level is not: the run's verdict is SIGNOFF FAIL, with clocks failing and routing, antenna, slack and electrical open, and two own checks fail. The sections below list each miss with its figure and cause, and signoff/pending lists them too.

How the release was built
-------------------------

- A fresh clone of commit f034afb with an empty build folder ran ``make signoff THREADS=11`` from 20:53 to 23:37 (2 hours 44 minutes; brno_rrx_signoff_5). Its ECO left 32 clock trunks open, so the ECO was changed (commit ec52b28), and only the ECO is different between the two commits.
- The release clone of ec52b28 got a copy of that run's build folder with the stages up to the detailed route: both levels' flows, the lane's views, and the chip to its routed database. Their inputs are the same in both commits, so make does not rebuild them (a stage is rebuilt when a digest of its inputs changes). ``make chip-finish`` then built the ECO and finish stages from 23:11 to 23:37 (26 minutes, 12 threads for the ECO), and ``make signoff THREADS=11`` ran from 23:37:55 to 00:19:57 (42 minutes). The lane and chip stages were up to date, so make went straight to the lane's sign-off, the chip's sign-off and the own checks.
- No run of ec52b28 has started from an empty build folder. The clean run of f034afb shows that the flow up to the detailed route builds from committed files (about 1 hour 42 minutes up to the routed database).

Verdicts
--------

::

   SIGNOFF PASS rrx_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL brno_rrx (not signed off): 24 passed; failed: clocks; open: routing, antenna, slack,
   electrical; not applicable: lock, frozen, rebuilt, faults, record

The chip's ``clocks`` check failed because signoff/pending had no row for it when the run was made. The row has been added since, with the run's figure. The other open checks were under rows that still gave figures from brno_rrx_signoff_4, and those rows now give this run's figures. A second chip sign-off of the same finished database, with the new pending list and without ``--record`` (commit 9016062's list, 00:45 to 01:16), ends ``SIGNOFF OPEN brno_rrx (not signed off): 25 passed; open: routing, antenna, slack, clocks, electrical``. Every pending row thus has something failing under it, and nothing fails outside the rows.

The chip's sign-off, check by check
-----------------------------------

- Pass: size, placement, structure, crossings, equiv, bench, parasitics (every loaded net has parasitics), grid, corners, constrained, sdc, exceptions, design, coverage (99.2% of lines, 98.3% of branches), macros, rtl, gatesim, power (56.24 mW: macros 28.42, pads 9.58, clock 6.64), ir (0.209%, 2.51 mV), mutants (93.3%; 95.0% in control; survivors 9, 22 and 98), lvs, drc, levels, goals (die 2,541 um square, 6,456,681 um2).
- routing, open: no marker, no open and no short; only the ``tool:`` row top_layer fails (34 signal port pins on the bond pads in TopMetal2).
- clocks, fail: ``port_skew/func/slow_1p08V_125C/clk_core: 1.0936 ns (at most 0.5), status_core[3]$_DFF_PN0_/CLK at 1.648, mean 2.741; 5 of 5 port registers over``, and 0.649 ns at typical.
- slack, open: ``setup/func/slow_1p08V_125C: -0.62453 ns ... u_core.clocks_resets.lane_resets[0].lane_release$_DFF_PN0_/Q to u_core.lanes[0].lane/rst_n; 2 of 6626 endpoints miss``. Also hold -0.069 ns at the fast corner, in both modes, on one endpoint (``context_store.lane[0].port.request_data[7]`` to ``lane[1].port.request_data[25]/SCD``), and output hold -0.086 ns at ``ring_dout`` at the fast corner.
- electrical, open: at the slow corner 84 pins over the slew limit (worst 5.458 ns at ``_09804_/A3``, limit 2.507 ns) and 18 over the capacitance limit (worst 780.3 fF at ``u_core.registers.data_low[8]``, limit 300 fF).
- antenna, open: 22 nets over the ratio, three of them clock trunks.

Own checks
----------

::

   RESET XCHECK PASS        chip 3,350 samples, lane 2,350, 0 unknown
   CONTEXT READ PASS        6 to 6 edges over 96 reads; no set_multicycle_path in 4 SDC files
   CHIP UTILIZATION PASS    52.29%
   SCAN SHIFT PASS          lane 969 and 969 flops; chip 4,374 and 4,373, 256 bits intact through each
   FLAT TIMING FAIL         func setup -1.051 ns (slow); hold -0.024 (typical), -0.097 ns (fast) in both modes;
                            34 nets unannotated
   CLOCK TREE FAIL          slow: chip registers 1.658 to 3.211 ns, mean 2.781; lanes 0.357 to 0.375 ns early
                            (limit 0.25)
   TOP LAYER PASS           16,327 routed nets, 34 port pins above Metal5, all on bond pads

``make context-read-timing`` (not part of the own checks) on the same finished database: six stages, with the SRAM access the tightest at 2.257 ns of slack (doc/plan/chip_floorplan.rst). ``make handoff`` wrote every view of both levels (165 MB for the chip, 55 MB for the lane), and ``make chip-layout-picture`` drew doc/pictures/brno_rrx_routed.png.

The one cause behind the clock misses
-------------------------------------

The ECO of ec52b28 routes the 67 clock trunks, the nets with the ``clock_trunk`` rule, afresh in each round. By then every other net is routed, so the trunks come out about 7% longer (29,102 against 27,268 um), with more of their length on Metal4 and Metal5 and 903 vias against 815. The root's net (``clkbuf_regs_0_clk_core``) went from 313.5 to 422.7 fF, and the chip registers' mean arrival moved from 2.197 ns (brno_rrx_signoff_5) to 2.781 ns at the slow corner. The lanes' clock pins hang near the root and moved only 0.15 to 0.22 ns. This one cause gives the clock-tree miss (the lanes are early), the setup miss into lane 0's ``rst_n`` (launched by a chip register that now clocks later) and most of flat timing's setup miss. The status registers' lead in port skew was about 1.0 ns in both runs, so it is the clock plan's as built, and not the ECO's.

The previous ECO (f034afb) kept the trunks' wires, and then its router left 32 trunks open (brno_rrx_signoff_5). The trunks' routing in the ECO is therefore the chip's limiting problem at this release. Two attempts have missed so far: keeping the trunks' wires, which left them open, and routing them afresh, which made them late.

Correction (runs/brno_rrx_eco_3.rst): the comparison above with brno_rrx_signoff_5 does not hold, because that build's ECO had left 32 trunks open, which drops wire from the tree. On the routed database before any ECO the own check's script already reads the lanes 0.313 to 0.344 ns early at slow (chip registers' mean 2.717 ns, nominal parasitics); the fresh trunk routing of the ECO adds about 0.06 ns. The setup miss into lane 0's ``rst_n`` came from the ECO reading nominal parasitics at the slow corner, where sign-off scales capacitance by 1.12 (the ECO's view read that path at -0.036 ns).

Wall time
---------

From the clean clone of f034afb to the routed database: 1 hour 42 minutes (lane to GDS and views 16 minutes, chip to global route 29 minutes, detailed route 57 minutes on 12 threads, 19 passes). ECO and finish at ec52b28: 26 minutes. Sign-off of both levels and the own checks: 42 minutes. Altogether about 2 hours 50 minutes of compute on this machine.
