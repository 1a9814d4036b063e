Release 1.4: clean build of commit 38ae18f (release_1_4)
========================================================

``make signoff THREADS=11`` ran under ``nice`` in a fresh clone of commit 38ae18f with an empty build folder and an empty HOME, on the 15-core machine, from 16:09:16 to 19:08:33 (2 hours 59 minutes), with no stop and no change to the clone. It built both levels from RTL to GDS, ran both sign-offs and every own check. Make's exit status was 2, because the chip's sign-off failed on a stale pending row (below). The chip's sign-off was then run again on the same build folder from a clone of commit e4baeb1, which differs from 38ae18f only by that row.

The build carries both chip repairs (CRC-32 preset to zero, sample FIFO clear crossing, chip_repairs_1), the flow fixes of 4829f0a (tree builder's long-wire buffers) and 8fa69ba (driver buffer at a macro's pin), and the placement change of 38ae18f described below. The lane's RTL and flow are those of release 1.3.

Beside it ran a development copy of the chip flow for its first 35 minutes and again from 17:09 to 18:03 (placement, tree and global route trials, one detailed route stopped after 19 minutes, part of a lane sign-off), and CI on 38ae18f from 16:45 to 17:10. The stage times below are therefore longer than on an idle machine.

Stages
------

From the files' times:

- Lane, synthesis to finished GDS and views: 16:09 to 16:23. Its sign-off ran beside the chip's flow and ended at 16:37.
- Chip: synthesis 16:23, placement 16:24, clock tree 16:24 to 16:34, global route to 16:37, detailed route 16:37 to 18:01 (84 minutes on 12 threads, 28 passes, ending with 0 violations), ECO to 18:23, setup stage to 18:42, finish and GDS 18:43, sign-off to 19:05, own checks to 19:09.

Placement at the channel mouths
-------------------------------

The release 1.4 build of 8fa69ba stopped converging in the detailed route in the spine strip in front of the mouth of the channel between banks 2 and 3 (release_1_4_stopped_2). At placement that strip (60 um wide, the channel's height plus 10 um each side) stood at 64% cell density, against the 40% that global placement is held to there. Two steps after global placement put the cells there. A cell evicted from a channel went to one column 12 um west of the mouth, 96 of them at this mouth, and each channel's mouth buffers (about 180) stood in one column 8 um inside the mouth, so the legalizer spread each row's dozen buffers to both sides of it. Commit 38ae18f lays the mouth buffers out in a grid inside the channel and sends an evicted cell to the mean x of its pins outside the channel, 12 to 120 um west of the mouth. Strip density at the end of the placement stage, from trial runs of the placement stage with the same inputs:

.. list-table::
   :header-rows: 1

   * - mouth of channel
     - 0
     - 1
     - 2
     - 3
   * - 8fa69ba
     - 66%
     - 54%
     - 64%
     - 48%
   * - 38ae18f
     - 60%
     - 47%
     - 43%
     - 33%

Placement wns stayed at -0.422 ns, global route ended with no overflow, and func setup after the global-route repair was -0.674 ns (against -0.568 ns in release_1_4_stopped_2), on the output port registers and the lanes' ``scan_en`` as before.

The detailed route still met its hardest spot at that mouth. Violations after each pass::

   16819 7495 7480 2136 1340 983 878 869 791 784 349 278 254
   213 207 205 127 230 20 14 10 10 2 2 2 2 2 0

From pass 12 on nearly all of them lay in a 50 x 30 um knot in the strip in front of bank 2's south-west corner (x 1350 to 1400 um, y 905 to 935 um). Its cells are the lane ports' read selects (``sg13g2_mux4_1`` with the four banks' read data, inverters, ``o21ai``/``a21oi`` gates), and the violations were shorts on Metal2 among bank read data nets and those cells' pins. The global route had no overflow, but the guides crossing y = 920 um in the 60 um strip held 133 nets on Metal2 and 127 on Metal4. The count stalled at 213 to 205 in passes 13 to 15 and fell to 20 at pass 18 without help. While it stalled, a further change was tried as far as global route in the development copy (strip density 30%, two sites of padding for the strip's cells, 70% of Metal2 for the global router): its global route had no overflow and 123 Metal2 nets across y = 920 um. It was never routed and is not in the flow. The detailed routes of brno_rrx_signoff_10 and release_1_4_stopped_2 had their last violations in the same spot, so the route's convergence there is a weak point of the floorplan (see the end of this record).

ECO and setup stage
-------------------

::

   ECO 6_eco_func_start slow setup -0.178 tns -0.415 hold 0.039 slew 133 cap 47 fanout 5
   ECO 6_eco_electrical slow setup -2.828 tns -10.820 hold 0.193 slew 41 cap 23 fanout 0
   ECO 6_setup_start slow setup -1.113 tns -2.968 hold 0.196 slew 18 cap 17 fanout 0
   DRIVER BUFFER driverbuf_s_15073 after _08107_ (sg13g2_o21ai_1) on _00684_, 1 loads
   DRIVER BUFFER driverbuf_s_25074 after _08236_ (sg13g2_o21ai_1) on _00697_, 1 loads
   DRIVER BUFFER driverbuf_s_35075 after u_core.context_store.bank\[2\].bank.sram.macro (RM_IHPSG13_1P_256x64_c2_bm_bist) on u_core.context_store.bank[2].bank.sram.macro_dout[45], 1 loads
   ECO 6_setup_func_slow_after slow setup -0.876 tns -1.034 hold 0.196 slew 14 cap 14 fanout 1
   ECO 6_setup_shift_fast_after fast setup 7.261 tns 0.000 hold 0.029 slew 14 cap 14 fanout 1

The electrical round's -2.828 ns was the host read path from ``context_store.host.host_word`` to ``registers.data_low[15]``, whose last ``o21ai_1`` drove 0.496 pF with a 7.4 ns slew. The setup stage put driver buffers after that gate and its twin, and one after bank 2's ``A_DOUT[45]``, now at the macro's pin. The flow's -0.876 ns after the setup stage is ``scan_en`` to lane 2's ``scan_en`` pin, which the flow's constraints time at 117.5 MHz from an assumed 1 ns input delay and which sign-off holds low in func (``scan_en`` is constant in both modes there). The lanes' ``scan_en`` pins at 0.073 to 0.876 ns short in the flow's own timing are listed as a weak point.

Sign-off
--------

``signoff run signoff/rrx_lane.toml --record -j 11`` (signoff 1.6d), on the kit's cell Liberty (revision 0.1.4)::

   SIGNOFF PASS rrx_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

``signoff run signoff/brno_rrx.toml --record -j 11``, in the release build::

   FAIL  electrical   19 of 20 items passed, 51 s
           fail pending/*: nothing fails under the pending row brno_rrx:electrical: remove the row
   OPEN  routing      5 of 6 items passed, 477 s
           fail top_layer: 34 nets above Metal5: core_clk on TopMetal2 at 105.000 1223.000 um, ...
   PASS  drc          3 of 3 items passed, 1297 s
   SIGNOFF FAIL brno_rrx (not signed off): 27 passed; failed: electrical; open: routing; not applicable: lock, frozen, rebuilt, faults, record

Every pin was within its limits, so the only failing item was the pending row that brno_rrx_signoff_10 had left for the three SRAM read data pins. Commit e4baeb1 removes the row, and sign-off ran again on the same build folder (``--out build/signoff/brno_rrx_2``, ``-j 4``)::

   PASS  electrical   19 of 19 items passed, 112 s
   OPEN  routing      5 of 6 items passed, 478 s
   PASS  drc          3 of 3 items passed, 1414 s
   SIGNOFF OPEN brno_rrx (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

It ran from 18:59 to 19:29, beside the release build's own sign-off and own checks. Every other figure equals that of the release build's own chip sign-off but the bench's simulation time (64.2 s against 66.8 s). runs/signoff.csv holds the release build's figures of both levels, which the second run repeats for the chip.

routing:top_layer stays open under its ``tool:`` row, as in release 1.3: the 34 signal ports lie on their bond pads in TopMetal2, and no routed wire is above Metal5. Antennas, electrical, clocks (clock slew 82.486 ps at typical), DRC and LVS pass. Power 56.80 mW (macros 28.83, pads 9.58, clock 6.83), IR drop 0.244%, cell area 356,279 um2, wire 2,074,978 um. The bench's runs took 66.8 s of simulation.

Worst path of each mode and corner in sign-off's slack check (scripts/worst_paths.py):

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - func setup
     - +0.126 ns, ``core_sync.stage2`` to bank 1's ``bank_data[45]``
     - +2.992 ns, ``status_core[2]`` to ``status[2]``
     - +4.302 ns, the same path
   * - func hold
     - +0.196 ns, bank 1's ``bank_address[2]`` to its ``bank_data[34]``
     - +0.110 ns, the same path
     - +0.045 ns, lane 1's frame unit ``read_pointer[7]`` to its buffer's ``read_data[10]``
   * - shift setup
     - +6.455 ns, ``slot_strobe`` to its synchronizer
     - +6.947 ns, the same path
     - +7.261 ns, the same path
   * - shift hold
     - +0.183 ns, the ring node's ``hold[14]`` to bank 3's ``read_data[48]``
     - +0.101 ns, the ring node's ``hold[16]`` to ``registers.schedule[16]``
     - +0.029 ns, the same path

Own checks
----------

Every own check passes: reset-xcheck, context-read (6 edges for all 96 reads), chip-utilization (52.28%), scan-shift-final (lane chains of 969 flops, chip chains of 4,374 and 4,374), clock-tree and top-layer (16,535 routed nets, the 34 port pins above Metal5 all on bond pads).

::

   mode   corner           setup (ns)  hold (ns)  unannotated  board
   func   slow_1p08V_125C       0.126      0.167            0     34
   func   typ_1p20V_25C         2.998      0.069            0     34
   func   fast_1p32V_m40C       4.307      0.005            0     34
   shift  slow_1p08V_125C       6.455      0.168            0     34
   shift  typ_1p20V_25C         6.947      0.069            0     34
   shift  fast_1p32V_m40C       7.261      0.005            0     34
   FLAT TIMING PASS

The lanes' clock insertion lies +0.013 to +0.038 ns from the chip registers' mean at slow, +0.061 to +0.084 ns at typical and +0.082 to +0.103 ns at fast. Their ``clk`` pins see 0.382 to 0.398 ns of slew at slow, 0.236 to 0.257 ns at typical and 0.152 to 0.176 ns at fast, against the views' 0.518, 0.401 and 0.331 ns. ``make lane-reset-paths`` on the finished chip gives lane reset release slack of +3.620, +2.630 and +2.829 ns at slow for lanes 0, 1 and 2.

What this release settles and what it leaves
--------------------------------------------

- Both chip repairs are laid out and signed off: the chip is SIGNOFF OPEN with only routing:top_layer open, a ``tool:`` row that the own top-layer check stands in for, and every own check passes. The lane is signed off.
- The electrical row is gone. The setup stage's driver buffers now stand at the macro's pin.
- The detailed route converged after 28 passes, the last 15 of them spent mostly on one knot of read selects in front of bank 2. Another placement of the same floorplan may stall there again, as release_1_4_stopped_2 did.
- Margins are thin in places: flat fast hold +0.005 ns, the lane's own setup +0.008 ns and hold +0.005 ns, chip func setup +0.126 ns at slow.
- In the flow's own timing the lanes' ``scan_en`` pins miss the 117.5 MHz budget by up to 0.876 ns (lane 2). Sign-off does not time that path, since ``scan_en`` is constant in both of its modes.
