Release 1.3: clean build of commit 3c63e60 (release_1_3)
========================================================

``make signoff THREADS=11`` ran in a fresh clone of commit 3c63e60 with an empty build folder and an empty HOME, on the 15-core machine, from 07:23:02 to 10:59:37 (3 hours 37 minutes), with no stop and no change to the clone. It built both levels from RTL to GDS, ran both sign-offs and every own check, and make's exit status was 0. For the last hour and a half of detailed routing onwards, a second chip build (brno_rrx_cts_2) ran beside it on the same machine, so the stage times below are longer than on an idle machine.

Stages
------

From the files' times:

- Lane, synthesis to finished GDS and views: 07:23 to 07:38. The lane's sign-off ran beside the chip's flow and ended at 07:48.
- Chip: synthesis 07:38, placement 07:39, clock tree 07:45, global route 07:49, detailed route 07:49 to 08:44 (54 minutes on 12 threads, ending with 0 violations), ECO to 09:08, setup stage to 10:21 (73 minutes, of which the shift hold round took 31), finish and GDS 10:23, sign-off to 10:53, own checks to 11:00.

The finished chip's DEF is byte for byte the one of brno_rrx_signoff_9 (which ran commit 3012805's setup stage on a copy of release 1.2's ECO database), and every figure of the chip's sign-off report equals that run's but the bench's simulation time (91.9 s against 86.5 s). The fixed thread counts therefore gave the same databases from an empty folder.

Setup stage
-----------

::

   ANTENNA 55 nets over the ratio before round 1
   ANTENNA 60 diodes placed
   ANTENNA 3 nets over the ratio before round 2
   ANTENNA 0 nets over the ratio before round 3
   ANTENNA 9 nets over the ratio before round 5
   ANTENNA 0 nets over the ratio before round 6
   ANTENNA 0 nets over the ratio after 6_setup
   ECO 6_setup_func_slow_after slow setup 0.058 tns 0.000 hold 0.146 slew 14 cap 14 fanout 1
   ECO 6_setup_shift_fast_after fast setup 7.231 tns 0.000 hold 0.028 slew 14 cap 14 fanout 1

The clock leaf of lane 1's frame unit was moved 310.1 um to its four registers, as in brno_rrx_signoff_9. The slew and capacitance counts are the pads' board pins, and the fanout pin counts a diode, which sign-off does not.

Sign-off
--------

``signoff run signoff/rrx_lane.toml --record -j 11`` (signoff 1.6d), on the kit's cell Liberty (revision 0.1.4)::

   SIGNOFF PASS rrx_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Setup +0.008 ns, hold +0.005 ns, power 9.47 mW.

``signoff run signoff/brno_rrx.toml --record -j 11``::

   OPEN  routing      5 of 6 items passed, 320 s
           fail top_layer: 34 nets above Metal5: core_clk on TopMetal2 at 105.000 1223.000 um, out_clk on TopMetal2 at 1603.000 105.000 um, ...
   PASS  drc          3 of 3 items passed, 1805 s
   SIGNOFF OPEN brno_rrx (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

The only failing item is routing:top_layer, under its ``tool:`` row: the 34 signal ports lie on their bond pads in TopMetal2, and no routed wire is above Metal5. It was tried again here with signoff 1.6d and fails as before. Antenna (0 nets), electrical (0 pins over at every corner and mode), clocks (clock slew 101.55 ps at typical, 0 of 2,933 pins over), DRC and LVS pass. Power 56.87 mW, IR drop 0.213%, cell area 360,596 um2, wire 2,091,727 um.

Worst path of each mode and corner in sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - func setup
     - +0.268 ns, lane 0's ``lane_release`` to the lane's ``rst_n``
     - +3.523 ns, lane 1's frame queue count to its buffer SRAM's ``A_ADDR[3]``
     - +5.182 ns, the same path
   * - func hold
     - +0.146 ns, lane 0's ``ctx_we`` to its context port's ``request_write``
     - +0.093 ns, the same path
     - +0.050 ns, sample FIFO entry 7 to entry 0 (scan input)
   * - shift setup
     - +6.369 ns, ``slot_strobe`` to its synchronizer
     - +6.899 ns, the same path
     - +7.231 ns, the same path
   * - shift hold
     - +0.146 ns, as func
     - +0.093 ns, as func
     - +0.028 ns, the ring node's ``hold[4]`` to ``registers.schedule[4]``

Recovery +0.568 ns and output setup +0.375 ns (``status[0]``), both at slow.

Own checks
----------

Every own check passes: reset-xcheck, context-read (6 edges for all 96 reads), chip-utilization (52.29%), scan-shift-final (lane chains of 969 flops, chip chains of 4,374 and 4,373), clock-tree (lanes -0.179 to -0.201 ns from the chip registers' mean at slow, within 0.023 ns at fast) and top-layer (16,591 routed nets, the 34 port pins above Metal5 all on bond pads).

::

   mode   corner           setup (ns)  hold (ns)  unannotated  board
   func   slow_1p08V_125C       0.340      0.167            0     34
   func   typ_1p20V_25C         3.011      0.069            0     34
   func   fast_1p32V_m40C       4.311      0.005            0     34
   shift  slow_1p08V_125C       6.369      0.168            0     34
   shift  typ_1p20V_25C         6.899      0.069            0     34
   shift  fast_1p32V_m40C       7.231      0.005            0     34
   FLAT TIMING PASS

What this release settles and what it leaves
--------------------------------------------

- Both levels are built from an empty folder by make at one commit. The lane is signed off. The chip is SIGNOFF OPEN with only routing:top_layer open, a ``tool:`` row that the own top-layer check stands in for, and every own check passes.
- The clock slew item is met by the setup stage's repair after routing, not at its cause in the tree stage (brno_rrx_cts_2).
- Margins are thin in places: flat fast hold +0.005 ns, the lane's own setup +0.008 ns and hold +0.005 ns on the kit's Liberty.
- The mutant survivors, the lane views' sharp clock edge and the bench's simulation time stand as the README lists them.
