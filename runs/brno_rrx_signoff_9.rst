Chip: setup stage with hold rounds, sign-off on the kit's Liberty (brno_rrx_signoff_9)
=====================================================================================

The setup stage of commit 3012805 ran on a copy of release 1.2's build folder from its ECO database on (make's digests rebuilt only the setup stage and finish), with the lane signed off again on the kit's cell Liberty in brno_rrx_signoff_8 (its sign-off folder copied in). Before the chip's sign-off began, the clone was brought to commit e0013ab, which changes only the pending list. This is not a release: it did not start from an empty folder.

A first run of this stage at commit 6b57f99 was stopped by hand in its first session, for commit 3012805 (hold at typical); its log was not kept.

Setup stage (3012805)
---------------------

From 04:23 to 05:39 on 12 threads, with a sign-off run and CI beside it for part of the time::

   CLOCK LEAF clkbuf_3_6__f_u_core.lanes\[1\].frame_unit.shift_clk moved 310.1 um, from (1433.8, 672.8) to the centre of its 4 loads (1477.4, 406.4) um
   ANTENNA 55 nets over the ratio before round 1
   ROUND 1: 60 diodes, 0 driver buffers, 0 fanout buffers, 115 cells and nets changed in all
   ANTENNA 3 nets over the ratio before round 2
   DRIVER BUFFER 3 buffers on 3 nets over their slew or capacitance limit on the extracted wires
   ROUND 2: 3 diodes, 3 driver buffers, 0 fanout buffers, 26 cells and nets changed in all
   ANTENNA 0 nets over the ratio before round 3
   ROUND 3: 0 diodes, 0 driver buffers, 0 fanout buffers, 0 cells and nets changed in all
   ECO 6_setup_hold_shift_fast_start fast setup 7.231 tns 0.000 hold -0.020 slew 14 cap 14 fanout 1
   ECO 6_setup_hold_func_fast_start fast setup 4.093 tns 0.000 hold -0.014 slew 14 cap 14 fanout 1
   HOLD MEND 7 delay cells where hold repair left endpoints short
   ECO 6_setup_hold_func_typical_start typical setup 2.691 tns 0.000 hold 0.094 slew 14 cap 14 fanout 1
   ANTENNA 9 nets over the ratio before round 5
   ROUND 5: 9 diodes, 2 driver buffers, 0 fanout buffers, 24 cells and nets changed in all
   ANTENNA 0 nets over the ratio before round 6
   ROUND 6: 0 diodes, 3 driver buffers, 0 fanout buffers, 9 cells and nets changed in all
   ECO 6_setup_func_slow_after slow setup 0.058 tns 0.000 hold 0.146 slew 14 cap 14 fanout 1
   ANTENNA 0 nets over the ratio after 6_setup
   ECO 6_setup_func_fast_after fast setup 4.094 tns 0.000 hold 0.050 slew 14 cap 14 fanout 1
   ECO 6_setup_shift_slow_after slow setup 6.369 tns 0.000 hold 0.146 slew 14 cap 14 fanout 1
   ECO 6_setup_shift_fast_after fast setup 7.231 tns 0.000 hold 0.028 slew 14 cap 14 fanout 1

Round 2's driver buffers went on the two nets that brno_rrx_signoff_8 had skipped (lane 1's ``request_data[30]`` and ``u_core.sample_fifo.smp_i[6]``) and on ``_00061_``. The shift hold round's repair changed 92 cells and its router took 35 minutes: it stood at 185 violations from its 6th to its 10th pass and then ended with 0 on its own. Round 6 still changed something, and the rounds stop at six, so its three driver buffers were checked only by the stage's closing reports above (no antenna over the ratio; the 14 slew and 14 capacitance pins are the output pads' board pins, and the one fanout pin counts a diode, which sign-off does not). The setup repair of every round ended at -0.04 to -0.07 ns on ``u_core.lanes[2].lane/scan_en``, a path that sign-off holds by case analysis.

Sign-off
--------

``signoff run signoff/brno_rrx.toml --record -j 14`` (signoff 1.6d) at e0013ab, with the kit's cell Liberty (revision 0.1.4) at every corner, from 05:45:

::

   SIGNOFF OPEN brno_rrx (not signed off): 28 passed; open: routing; not applicable: lock, frozen,
   rebuilt, faults, record

The only check open is routing, and in it only the ``tool:`` row top_layer (the 34 signal ports on the bond pads in TopMetal2, the same in signoff 1.6d as in every run before). Every other check passes:

- slack, on the kit's Liberty, at every mode and corner: func setup +0.268 ns at slow (lane 0's ``rst_n`` from its release register), recovery +0.568 ns, output setup +0.375 ns at slow (``status[0]``), shift setup +6.369 ns; hold +0.146 ns at slow, +0.093 ns at typical, +0.050 ns at fast in func (``u_core.sample_fifo.entry[0].value[11]`` at SCD) and +0.028 ns at fast in shift (``u_core.registers.schedule[4]``).
- antenna: no net over the ratio. electrical: no pin over a slew, capacitance or fanout limit but the 14 listed pad pins that face the board. clocks: clock slew at most 101.55 ps, port skew within its limit for every port register but the five listed ``status`` registers.
- drc (1,611 s) and lvs pass; 0 router violations.
- power 56.87 mW (macros 28.84, pads 9.58, clock 6.82), IR drop 0.213%; cell area 360,596 um2, wire 2,091,727 um.
- size, design, placement, structure, crossings, grid, parasitics, bench, equiv, corners, constrained, sdc, exceptions, coverage (99.2% of lines, 98.3% of branches), rtl, macros, gatesim, mutants (93.3%, 95.0% in control), levels and goals pass.

The lane stands as signed off in brno_rrx_signoff_8 on the kit's Liberty (SIGNOFF PASS, 27 checks).

Own checks
----------

``make -k own-checks``: reset-xcheck, context-read, chip-utilization (52.29%), scan-shift-final (lane and chip), clock-tree and top-layer pass. clock-tree: chip registers' mean 2.694 ns at slow, lanes -0.179 to -0.201 ns from it; at fast, within 0.023 ns of 1.106 ns.

flat-timing failed as committed at e0013ab::

   mode   corner           setup (ns)  hold (ns)  unannotated
   func   slow_1p08V_125C       0.340      0.167           34
   func   typ_1p20V_25C         3.011      0.069           34
   func   fast_1p32V_m40C       4.311      0.005           34
   shift  slow_1p08V_125C       6.369      0.168           34
   shift  typ_1p20V_25C         6.899      0.069           34
   shift  fast_1p32V_m40C       7.231      0.005           34
   FLAT TIMING FAIL

Every slack is met. The check failed on its count of drivers without parasitics, 34 in every session, which it had also counted in release 1.2 and brno_rrx_signoff_7 (where a setup miss failed it as well, and only the miss was written down). The 34 are the chip's 20 input ports and the bond pad pins of its 14 output pads: the board's side of the pads, which no extraction holds and whose drive and load the SDC gives. The check now counts those apart, reads every name under the report's counts and fails if the names do not add up to them, and fails on any other driver without parasitics (in the commit that adds this record). Run on this build's sign-off folders (``LANE_OUT`` and ``CHIP_OUT`` set, outside make)::

   mode   corner           setup (ns)  hold (ns)  unannotated  board
   func   slow_1p08V_125C       0.340      0.167            0     34
   func   typ_1p20V_25C         3.011      0.069            0     34
   func   fast_1p32V_m40C       4.311      0.005            0     34
   shift  slow_1p08V_125C       6.369      0.168            0     34
   shift  typ_1p20V_25C         6.899      0.069            0     34
   shift  fast_1p32V_m40C       7.231      0.005            0     34
   FLAT TIMING PASS

On the same folders with one internal net (``_00499_``) taken out of the chip's SPEF files at every corner, it counts 1 unannotated driver in every session and ends ``FLAT TIMING FAIL``.

What is left
------------

- routing:top_layer, a ``tool:`` row (the own check top-layer passes in its place).
- The clock leaf's cause sits in the tree stage, which still places that buffer across the SRAM; the setup stage moves it.
- The setup stage's last antenna round still changed three nets, which only its closing reports checked, and its shift hold round's router needed 35 minutes.
- This build did not start from an empty folder; a release of this commit is the next step.
