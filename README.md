# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx routed](doc/pictures/brno_rrx_routed.png)

The finished chip (`make chip-layout-picture`), drawn from the GDS of release 1.5 (commit d398d9f). Lanes 0 and 1 sit in the north row and lane 2 in the middle row, each with its traceback SRAM along its north edge. The four context banks stand in the east column, each with a channel of its own below it, and the three frame buffers sit in a row above the south pads. Every SRAM is drawn in yellow.

## Targets and results

The figures are those of release 1.5, a clean build of commit d398d9f (runs/release_1_5.rst). Every figure that sign-off records is the same as in release 1.4 (commit 38ae18f, runs/release_1_4.rst): release 1.5 changes only the core ring. The commits after d398d9f change only the TM2.bR check's comment, the documents and the run records. A row that names another run takes its figure from that run's record.

| target | limit | measured |
|---|---|---|
| setup, lane, slow corner | 8.51 ns period | +0.008 ns |
| hold, lane, every corner | 0 ns or more | +0.005 ns |
| setup and hold, chip, both modes, every corner | as for the lane | setup +0.126 ns (func, slow), hold +0.029 ns (shift, fast) |
| swap, last freeze to last restore | at most 117 cycles | 72 cycles (`bench_swap_cycles`) |
| decoded rate of the slowest lane | at least 2,048 kb/s | 2,048 kb/s (`bench_lane_kbps`) |
| context read from the farthest bank | 6 cycles, no multicycle exception | 6 edges for all 96 reads |
| starting utilization, chip-wide | 52% | 52.28% |
| die area | at most 6,456,681 um2 | 6,456,681 um2, goal met |
| static IR drop | 1.5% a level (the 3% shared) | chip 0.2445% (VSS; VDD 0.215%), lane within its share |
| power, chip with its lanes | no limit | 56.80 mW (macros 28.83, pads 9.58, clock 6.83) |
| signal layers | Metal1 to Metal5 | 16,535 routed nets on Metal1 to Metal5, the 34 signal ports on their bond pads in TopMetal2 |
| routing, DRC and LVS | clean | 0 router markers, DRC and LVS pass at both levels |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (kit rule TM2.bR) | 5.0 um | 0 markers on the finished chip (`make tm2-wide-spacing`) |
| antennas | none over the ratio | 0 nets |
| electrical | Liberty and sign-off limits | 0 pins over at every mode and corner |
| clock slew, chip | at most 150 ps at typical | 82.49 ps |
| chip port skew | at most 0.5 ns | met, with the five `status` registers listed as clocked apart |
| mutants caught, chip | 85% of 30, 70% of 20 in control | 96.7%, 95.0% in control |
| coverage, chip | 90% of lines and of branches | 99.2% and 98.4% |
| mutants and coverage, lane | as for the chip | pass (28 of 30, 19 of 20 in control, 98.48% of branches in rrx_lane_mutants_1) |
| no unknown control output after reset | none | none at either level (Icarus, four-state) |
| scan shift through every chain | intact | lane chains of 969 and 969 flops, chip chains of 4,374 and 4,374 |
| lane clock insertion against chip registers | each lane's mean within 0.25 ns | +0.013 to +0.038 ns at slow, +0.082 to +0.103 ns at fast |
| flat timing across both levels | met | func setup +0.126 ns (slow), hold +0.005 ns (fast), shift +6.455 and +0.005 ns |
| cells, chip-wide, buffers and ties apart | about 31,000 (estimate) | 35,663 at three lanes (first_synthesis) |
| pad ring against the pad table | proved | 102 assertions proved (brno_rrx_pads_proof) |
| swap protocol | no error or deadlock | 859,616 and 447,458 states, no error (`make model`) |

Both sign-offs read the installed kit's cell Liberty (revision 0.1.4), as the flow, the lane's views and the flat timing check do.

## What is signed off

- `rrx_lane` is signed off: SIGNOFF PASS, 27 checks, in release_1_3 and again in every build since, last in release_1_5. Its RTL and views have not changed since release 1.3.
- `brno_rrx` is SIGNOFF OPEN in release 1.5 with only the routing tool row below open, and every own check passes, among them the TM2.bR check (runs/release_1_5.rst). This is the chip's best verdict while that row stands.
- The lanes' reset paths meet setup by +2.63 to +3.62 ns at slow on the finished chip (`make lane-reset-paths`, release_1_5).
- The specification (doc/plan.rst), the interface, the design review table and the integration notes are written, with bit-accurate models of the lane front end, the decoder, the frame unit and the output port, a lander model, and the two Murphi models of the swap.
- The RTL of both levels was frozen at commit df4a311. After freeze it gained the scan links between the lanes (reason in commit 27f229a) and two chip-level repairs: the frame CRC-32 is preset to zero as the Proximity-1 sublayer computes it (9ff6964), and the sample FIFO keeps its read pointer until the write side is held clear, so a sample-path soft reset can no longer raise `fifo_overflow` (7cf46c0). The lane is unchanged (chip_repairs_1).
- `make handoff` writes each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode (doc/integration.rst).

Changed since release 1.4 and laid out in release 1.5:

- The core ring's TopMetal2 segments (north and south edges) are 8.5 um wide and 5 um apart, so the ring meets TM2.bR, with the same outer edge and straps to the pad ring as before (tm2_wide_spacing_1).
- `make tm2-wide-spacing` checks TM2.bR on the finished chip's GDS, and its self-test runs in CI.

Changed since release 1.3 and laid out in release 1.4 (runs/history.rst):

- The two chip repairs above, each with a test that fails on the old RTL (chip_repairs_1).
- The flow places each lane's reset release cone beside its `rst_n` pin, moves or splits clock leaves far from their registers, takes the tree builder's long-wire buffers into the tree, places a driver buffer after a macro at its pin, lays each channel's mouth buffers out inside the channel and sends cells evicted from a channel toward their pins. The lane's views are characterised at the chip's clock slew at their `clk` pins (brno_rrx_place_14, brno_rrx_cts_3, brno_rrx_signoff_10, release_1_4, doc/integration.rst).
- Chip mutants 9 and 98 have tests, and lane mutant 99's decoder assumptions are proved (chip_mutants_3).
- The interface note and the plan close the points that a verifier of the ports had to guess (strobe width, `status` timing, `STATE` with two lanes, dropped-frame counts, symbol-clock tolerance).

Known weak points that sign-off does not hold against a limit:

- Margins are thin. The lane's setup is +0.008 ns and its hold +0.005 ns, flat fast hold is +0.005 ns and the chip's func setup +0.126 ns at slow (release_1_5).
- The views' clock slew (0.518, 0.401 and 0.331 ns) came from global route with placement parasitics. On the routed chip of release 1.5, as of release 1.4, the lanes' `clk` pins see a sharper edge (0.24 to 0.26 ns at typical), so the views give the lanes' insertion somewhat long.
- The chip's detailed route converges only after a long tail. In releases 1.4 and 1.5 it took 28 passes and 84 minutes, with the same count after every pass, and from pass 12 on nearly every violation sat in one knot of the lane ports' read selects in front of bank 2, on Metal2. The same spot stopped the route of release_1_4_stopped_2, so another placement of this floorplan may stall there again.
- In the flow's own timing the lanes' `scan_en` pins miss the 117.5 MHz budget by 0.073 to 0.876 ns. Sign-off does not time that path, since `scan_en` is constant in both of its modes, and the tester's shift timing is not checked against it (release_1_4).
- Mutant survivors of sign-off's draw: 23 (numbered 22 before the FIFO repair) and 98 in the chip (chip_repairs_1), 19, 23 and 99 in the lane (rrx_lane_mutants_1). Our miters (`make mutant-proofs`) prove the chip's 23 and the lane's 23 and 99 equivalent, 98 fails the own reset check, and 19 fails the lane front end's four-state bench while it passes sign-off's two-state bench (mutant_proofs_2).
- Only the FIFO's unit bench drives skew between its synchronizers' inputs; the chip bench has none (chip_repairs_1).
- Two pieces of lane logic can never act (the Costas loop's first limiter and one arm of the context port's bank prediction). They stay until the lane is rebuilt from RTL (doc/plan/own_checks.rst).
- The chip bench's runs took 60 s of simulation in release 1.5 (67 s in release 1.4, 71 to 80 s in chip_repairs_1), over the 40 s beyond which sign-off notes that gatesim and mutants slow down.
- Sign-off's DRC runs the kit's rule deck with its recommended rules, but the deck codes TM2.bR as a separation between TopMetal2 and its own wide part, which gave no marker on two whole 10 um lines 2 um apart (KLayout 0.30.8), so sign-off does not catch a break of this rule. Our own check (`make tm2-wide-spacing`) stands in for that one rule. The kit's other recommended rules were not examined for the same weakness (tm2_wide_spacing_1).

## Pending rows

signoff/pending holds two rows, and there is no tb/pending.

| key | reason |
|---|---|
| `brno_rrx:routing:top_layer` | `tool:` row. The check counts the chip's 34 signal port pins, which the pad ring puts on the bond pads in TopMetal2, as signal nets above Metal5, so no chip with bond pads can pass it. No routed wire is above Metal5. It failed the same way again in release_1_5 (signoff 1.6d). |
| `top_layer` | The own check that stands in for the top_layer row (scripts/top_layer.py on the finished DEF). It passes: every routed net stays on Metal1 to Metal5, and the 34 port pins above Metal5 all lie on bond pads. The row is kept until sign-off itself can judge the layers. |

The earlier pending rows (the electrical row last, removed after release_1_4), and every try of the top_layer row, are in runs/history.rst.

## Building and testing

Tools the project needs: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off); Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy and the `klayout` module, Tcl, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only lock,design,bench,mutants` on both levels (with coverage on the chip), the pad connectivity proof, the mutant proofs, the self-test of our TM2.bR check, the lane's flow through placement with its floorplan check, `signoff run --early` on the placed lane and the synthesized chip, the chip floorplan, and our own checks of utilization, reset, the context read and the lane's scan chains. On a clean clone with an empty HOME and 3 parallel jobs (`CI_JOBS=3`) on the 15-core machine it took 25.7 minutes on commit d398d9f beside the release 1.5 build and 24.6 minutes on commit 491d420 with nothing beside it (16 passed, 0 failed each time). Earlier times are in runs/history.rst.

`make signoff THREADS=11` builds both levels from RTL to GDS, runs `signoff run --record` on each level (`make signoff-lane`, `make signoff-chip`) and then every own check. On a 15-core machine the complete builds from an empty folder took 3 hours 37 minutes (release 1.3), 3 hours 27 minutes (brno_rrx_signoff_10), 2 hours 59 minutes (release 1.4) and 3 hours 2 minutes (release 1.5), the last three under `nice` beside other work, with the chip's detailed route the longest stage (84 minutes in releases 1.4 and 1.5). That route ran past 2 hours and was stopped in release_1_4_stopped (on a slower machine) and in release_1_4_stopped_2 (on a placement whose last violations did not clear), so a build can take 5 hours or more.

Other targets:

- `make lane-place`, `make lane-finish` and `make lane-views` build the lane stage by stage into build/rrx_lane/. `make chip-place`, `make chip-groute`, `make chip-route`, `make chip-eco`, `make chip-setup` and `make chip-finish` build the chip into build/brno_rrx/. Each stage is redone when a digest of what it reads changes.
- `make handoff` writes the hand-off views of both levels into build/handoff/.
- `make own-checks` runs every own check (among them `make tm2-wide-spacing`, the kit's TopMetal2 wide-line spacing on the finished chip's GDS, whose self-test is `make tm2-wide-spacing-selftest`), and `make mutant-proofs` the SymbiYosys miters of the six mutant survivors, the decoder timing proofs and the reset check on mutant 98, 28 runs in all (CI runs it too). `make lane-reset-paths` reports each lane's reset release slack at slow on the finished chip.
- `make model` runs the Murphi models, `make pictures` draws the floorplan pictures, and `make lane-layout-picture` and `make chip-layout-picture` the finished layouts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | lane, chip and shared wrappers (rtl/chip/brno_rrx.v is generated from the pad table) |
| pads/ | the pad table, the one source of the pad ring |
| tb/, tests/ | the chip testbench and its generated cases, unit benches, own checks and the formal pad proof |
| model/ | Python reference models and the Murphi models |
| constraints/ | SDC per level and mode |
| flow/, mk/ | Yosys and OpenROAD scripts per stage, and their make rules |
| signoff/, designs/ | sign-off configurations, the locked limits, pending rows and design files |
| doc/ | plan, interface, design review, integration notes, pictures |
| runs/ | the table of runs, the records of runs that decided something, and the history of the releases |
