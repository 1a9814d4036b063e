Release 1.1: commit c44bc68
===========================

Release 1.1 is commit c44bc68. Its figures come from ``make signoff THREADS=11`` in a fresh clone of that commit with an empty build folder, on the 15-core machine, from 03:26:21 to 06:24:44 (2 hours 58 minutes). Every stage of both levels was built in that run. The rrx_lane level is signed off (SIGNOFF PASS). The brno_rrx level is not: its verdict is SIGNOFF OPEN, with routing, antenna, slack and electrical open under their pending rows and every other check passed. The sections below list each miss with its figure and cause, and signoff/pending lists them too.

What changed since release 1.0
------------------------------

Only the ECO stage, the chip's sign-off configuration and two own checks (commits a430898 and c44bc68; runs/brno_rrx_eco_3.rst):

- The ECO reads each corner's parasitics as sign-off scales them (capacitance x1.12 at slow, x0.88 at fast) and loads one corner a session.
- One ``sg13g2_buf_2`` at each lane's clock pin, chosen at slow against the chip registers' mean.
- Nets over their slew or capacitance limit on the extracted wires are listed before any repair and buffered by wire length; an output port that still misses hold gets delay cells at its pad's input; setup is repaired to 0.1 ns and hold to 0.05 ns.
- The five ``status`` registers are listed under ``[[timing.offset]]``, registers clocked apart for pin timing (doc/interface.rst), and their pending row is gone.
- The own checks ``clock-tree`` and ``context-read-timing`` read sign-off's parasitics of each corner.

Wall time
---------

Lane to GDS and views 15 minutes (03:26 to 03:41). Chip synthesis to global route 24 minutes (to 04:05), detailed route 64 minutes on 12 threads (to 05:09), ECO 42 minutes on 12 threads (to 05:51), finish with fill 2 minutes (to 05:53). The lane's sign-off ran beside the chip's stages (done at 03:52). The chip's sign-off took 27 minutes (05:54 to 06:20, DRC 26 of them), and the own checks 4 minutes (to 06:24:44). Altogether 2 hours 58 minutes, 14 minutes more than the clean f034afb run, nearly all of it in the ECO (42 against 26 minutes, with one corner a session and more nets routed again) and the detailed route (64 against 57 minutes). The routed database is the same as that of the clean f034afb build (same netlist, 147,219 vias), so the stages up to the detailed route repeat exactly at their fixed thread counts.

Verdicts
--------

::

   SIGNOFF PASS rrx_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN brno_rrx (not signed off): 25 passed; open: routing, antenna, slack, electrical;
   not applicable: lock, frozen, rebuilt, faults, record

Every check that failed is under its pending row, and every pending row had something failing under it, so the chip's verdict is OPEN rather than FAIL. This is the first run of the chip from an empty build folder with that verdict.

The lane: setup +0.153 ns, hold +0.023 ns, 9.33 mW.

The chip's sign-off, check by check
-----------------------------------

- Pass: size (9,559 cells, buffers and ties aside), design, placement, structure, crossings, parasitics, grid, corners, bench (swap 72 cycles, 2,048 kb/s), constrained, clocks (16 of 16, the five ``status`` registers listed as clocked apart; clock slew 95.6 ps), sdc, equiv, exceptions, coverage (99.2% of lines, 98.3% of branches), macros, rtl, power (56.31 mW: macros 28.42, pads 9.58, clock 6.68), gatesim, ir (0.210%, 2.52 mV on VDD), mutants (93.3%, 28 of 30; 95.0% in control; survivors 9, 22 and 98), lvs, drc (0 markers), levels, goals (die 2,541 um square, 6,456,681 um2).
- routing, open: no router marker, open or short; only the ``tool:`` row top_layer fails (the 34 signal port pins on the bond pads in TopMetal2).
- slack, open: recovery -0.212 ns at slow in func on 18 of 2,574 endpoints (``u_core.clocks_resets.core_sync.stage2`` to ``u_core.context_store.lane[0].port.request_data[45]/RESET_B``), and hold -0.078 ns at fast in both modes on one endpoint (``context_store.lane[0].port.request_data[7]`` to ``lane[1].port.request_data[25]/SCD``). Setup in func at slow is otherwise met; the worst setup figures per mode and corner are in the table below.
- electrical, open: at slow 91 pins over the slew limit (worst 5.188 ns at ``_09636_/A2``, limit 2.507 ns) and 16 over the capacitance limit (worst 764.1 fF at ``u_core.registers.data_low[8]``, limit 300 fF); at typical 20 and 13; at fast 13 over capacitance.
- antenna, open: 23 nets over the ratio (worst named: ``smp_data_core[4]`` on Metal4, ratio 846.9).

Worst slack per mode and corner (sign-off's figures, ns)::

   mode   corner            setup     hold
   func   slow_1p08V_125C   -0.212    +0.221    (setup figure is the recovery miss)
   func   typ_1p20V_25C     +3.117    +0.004
   func   fast_1p32V_m40C   +4.364    -0.078
   shift  slow_1p08V_125C   +6.591    +0.217
   shift  typ_1p20V_25C     +7.029    +0.004
   shift  fast_1p32V_m40C   +7.314    -0.078

Causes
------

- Recovery: the core reset's distribution after the synchronizer's bypass mux runs through ``sg13g2_buf_2`` fanout buffers driving 433, 665 and 623 fF (``fanout1261``, ``fanout1130``, ``fanout5076``), 1.1 to 1.6 ns a stage at slow. Those nets were routed again by the ECO and came out long; release 1.0 met recovery by 0.467 ns.
- Electrical: the nets over are the ones that the ECO routes again, antenna diodes included, and that the global router then takes around the routed design: ``u_core.registers.data_low[8]`` was within its limits on the routed database and is 3,836 um long against a half-perimeter of 1,051 um after the ECO. The list of nets to buffer is taken at the start of the ECO, so it misses them (runs/brno_rrx_eco_3.rst).
- Hold: the scan path from lane 0's to lane 1's context port request register, whose capture clock passes lane 1's write gate. ``repair_timing -hold`` leaves it (RSZ-0064), in release 1.0 (-0.069 ns) and here.
- Antennas: the ECO's antenna repair leaves 23 nets, among them the sample clock and sample data nets, whose diodes on clock nets are taken out so that the trunks keep their rule.

Own checks
----------

::

   RESET XCHECK PASS        chip 3,350 samples, lane 2,350, 0 unknown
   CONTEXT READ PASS        6 to 6 edges over 96 reads
   CHIP UTILIZATION PASS    52.29%
   SCAN SHIFT PASS          lane 969 and 969 flops; chip 4,374 and 4,373, 256 bits intact through each
   FLAT TIMING FAIL         func -0.262 ns (slow, recovery), hold -0.031 ns (typical), -0.107 ns (fast);
                            shift the same hold; 34 nets unannotated
   CLOCK TREE FAIL          slow: chip registers 1.616 to 3.303 ns, mean 2.780; lanes +0.066, +0.073
                            and +0.295 ns from it (limit 0.25)
   TOP LAYER PASS           16,433 routed nets, 34 port pins above Metal5, all on bond pads

- Flat timing: the slow figure is the recovery path that sign-off finds (-0.212 ns there), from the core reset synchronizer into lane 0's context port. The hold figures are the scan path that sign-off also finds (-0.078 ns at fast there; the flat netlists of the lanes read it 0.03 ns worse). The script read func with the flow's constraints, in which ``scan_en`` is free; its setup figures at typical and fast (2.565 and 3.960 ns) include paths from ``scan_en``. Run again after the release with ``SIGNOFF_MODE`` set, as sign-off reads the constraints, they are 3.107 and 4.356 ns, and the other figures are the same.
- Clock tree: the check stops at its first failing corner. Run again on the release database after the run, at fast: chip registers' mean 1.099 ns, lanes +0.162, +0.164 and +0.317 ns. Lane 2's clock buffer was chosen on the root net's wires before the ECO routed that trunk again; the rerouted root net reaches lane 2's buffer at 1.042 ns with 0.568 ns of slew, against 0.874 ns and 0.338 ns for lanes 0 and 1 (slow).

After the run, on its build folder: ``make chip-layout-picture`` drew doc/pictures/brno_rrx_routed.png, ``make handoff`` wrote every view of both levels in 30 s (166 MB for the chip, 55 MB for the lane), and ``make context-read-timing`` measured the read from bank 3 to lane 0 with sign-off's slow parasitics: six stages, the SRAM access the tightest at 2.239 ns of slack (doc/plan/chip_floorplan.rst).

Since the release
-----------------

Commit 84a6cd6 adds a hold mend for the endpoints that hold repair leaves and an electrical round at slow after the hold rounds. Run by hand from the ECO database that this release's ECO also made, a partial sign-off of its result (``--only slack,clocks,electrical,antenna,routing,parasitics``) found slack met at every mode and corner (setup +0.132 ns, hold +0.053 ns; the slack row then has nothing under it), clocks and parasitics passed, 7 slew and 3 capacitance pins over at slow, 19 antenna nets, and routing clean apart from the top_layer row. That database was not made by a run of the whole stage, so those figures are not a release's; the next clean run is the test.
