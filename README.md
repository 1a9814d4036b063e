# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx routed](doc/pictures/brno_rrx_routed.png)

The chip of release 1.3 (commit 3c63e60), drawn from its GDS (`make chip-layout-picture`): the pad ring with its bond pads and the seal ring, the three lanes (lanes 0 and 1 in the north row, lane 2 in the middle row), the four context banks in the east column, each with a channel of its own below it, and the three frame buffers along the south (yellow), with the fill over the core. The placed floorplan is drawn in doc/pictures/brno_rrx_placed.png, and the routed lane in doc/pictures/rrx_lane_routed.png.

## Release 1.3

Release 1.3 is commit 3c63e60. Its figures come from `make signoff THREADS=11` in a fresh clone of that commit with an empty build folder and an empty HOME, which built every stage of both levels and ran both sign-offs and the own checks in 3 hours 37 minutes with no stop, and ended with make's exit status 0 (runs/release_1_3.rst). It replaces release 1.2 (commit 8234060, runs/release_1_2.rst). Both sign-offs read the installed kit's cell Liberty (revision 0.1.4).

- **rrx_lane: signed off**, SIGNOFF PASS (27 checks; setup +0.008 ns, hold +0.005 ns).
- **brno_rrx: SIGNOFF OPEN, 28 checks pass, and only routing is open, under its `tool:` row top_layer** (the 34 signal ports on the bond pads in TopMetal2; no routed wire is above Metal5). Slack (setup +0.268 ns, hold +0.028 ns), antenna, electrical, clocks, DRC and LVS pass, and the die-area goal holds.
- **Every own check passes**, flat timing among them (func setup +0.340 ns at slow, hold +0.005 ns at fast).

The finished chip is the same database as brno_rrx_signoff_9's, which had run the same setup stage on a copy of release 1.2's ECO database (runs/brno_rrx_signoff_9.rst): the fixed thread counts repeat every stage from an empty folder.

## Targets and results

Figures come from release 1.3 (commit 3c63e60, runs/release_1_3.rst) unless a row names an earlier run (runs/release_1_2.rst and runs/release_1_1.rst, or the run record of that name). Release 1.2's sign-off read the flow scripts' copy of the cell Liberty (revision 0.1.3); release 1.3 and the flat check read the kit's (0.1.4).

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, lane | 8.51 ns | +0.008 ns on the kit's cell Liberty (0.1.4); +0.153 ns on revision 0.1.3 in release 1.2 | release_1_3 (lane) |
| hold, lane, every corner | 0 ns or more | +0.005 ns (fast corner) on 0.1.4; +0.023 ns on 0.1.3 in release 1.2 | release_1_3 (lane) |
| setup and hold, chip level | as for the lane | met in both modes at every corner on 0.1.4: setup +0.268 ns (func, slow), recovery +0.568 ns, output setup +0.375 ns, hold +0.028 ns (shift, fast); the worst path of each mode and corner is in runs/release_1_3.rst. Release 1.2's chip read -0.032 ns on 0.1.4 | release_1_3 |
| swap, last freeze to last restore | at most 117 cycles | 72 cycles (`bench_swap_cycles`) | release_1_3 (bench) |
| decoded rate of the slowest lane | at least 2,048 kb/s | 2,048 kb/s (`bench_lane_kbps`) | release_1_3 (bench) |
| context read from the farthest bank | 6 cycles, no multicycle exception | 6 edges for all 96 reads; the slowest stage (SRAM access) has 2.239 ns of slack at slow | own checks `context-read`, `context-read-timing` (release_1_1) |
| starting utilization, chip-wide | 52% | 52.29% on the floorplan databases (core 1,839.84 x 1,837.08 um, die 2,541 um) | own check `chip-utilization` (release_1_3) |
| die area | at most 6,456,681 um2 | 6,456,681 um2 | release_1_3 (goals) |
| cells, chip-wide, buffers and ties apart | about 31,000 | 35,663 at three lanes; 35,755 cells of both levels in release 1.3's sign-off | first_synthesis, release_1_3 |
| static IR drop, lane | 1.5% (its share of 3%) | 0.081% | release_1_1 (lane) |
| static IR drop, chip level | 1.5% | 0.213% | release_1_3 |
| power, chip with its lanes | - | 56.87 mW (macros 28.84, that is the SRAMs and the lanes as their views give them; pads 9.58; clock 6.82) | release_1_3 |
| signal layers Metal1 to Metal5 | no signal above Metal5 | every routed net on Metal1 to Metal5 (16,591 nets); the 34 signal ports on their bond pads (TopMetal2); sign-off's routing:top_layer counts those ports and stays a `tool:` row | own check `top-layer` (release_1_3) |
| routing, DRC and LVS | clean | lane and chip clean (no router marker, open or short; DRC and LVS pass) | release_1_3 |
| antennas | none over the ratio | none, lane and chip | release_1_3 |
| electrical | within Liberty and sign-off limits | lane and chip within | release_1_3 |
| clock slew, chip | at most 150 ps at typical | 101.55 ps, after the setup stage moves one misplaced leaf buffer (release 1.2: 152.87 ps at that leaf) | release_1_3 |
| chip clock port skew | at most 0.5 ns | met: every port register within the limit; the five `status` registers, clocked ahead for their pin budget, are listed as clocked apart (`[[timing.offset]]`) | release_1_3 |
| mutants caught, chip level | 85% of 30; 70% of 20 in control | 93.3%; 95.0% in control | release_1_3 |
| mutants caught, lane | as above | 28 of 30; 19 of 20 | release_1_3 (lane) |
| coverage | 90% of lines and of branches | chip 99.2% and 98.3%; lane 100% and 98.5% | release_1_3 |
| no unknown control output after reset | none | none, chip and lane (Icarus, four-state) | own check `reset-xcheck` (release_1_3) |
| scan shift through every chain | intact | lane 969 and 969 flops; chip chains of 4,374 and 4,373 flops (5 and 10 on the falling edge), 256 bits intact through each, on the finished netlists | own check `scan-shift-final` (release_1_3) |
| chip-wide clock insertion, lanes against chip registers | each lane's mean within 0.25 ns of the chip's | met: lanes -0.179 to -0.201 ns at slow and within 0.023 ns at fast | own check `clock-tree` (release_1_3) |
| flat timing across both levels | met | met: func setup +0.340 ns at slow, hold +0.005 ns at fast, shift +6.369 and +0.005 ns; no driver without parasitics but the 34 of the board's side of the pads | own check `flat-timing` (release_1_3) |
| pad ring against the pad table | proved | 102 connectivity properties proved | brno_rrx_pads_proof |
| swap protocol | no error or deadlock | 859,616 and 447,458 states, no error | `make model` |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst with its unit sections), the interface (doc/interface.rst, with each port's timing reference and the run that covers each reset), the review table (doc/design_review.rst) and the integration notes (doc/integration.rst, with the hand-off views).
- Bit-accurate models of the lane front end, the decoder, the frame unit and the output port, the lander model, and the two Murphi models of the swap.
- Full-size RTL of both levels, passing the chip testbench's runs under sign-off, with mutants and coverage over their bars. The RTL was frozen at commit df4a311 (doc/plan.rst, RTL freeze); after freeze it gained the scan links between the lanes, with its reason in commit 27f229a.
- The lane: routed to GDS with its own fill and its views, and signed off on the kit's cell Liberty (SIGNOFF PASS in release_1_3).
- The chip through every stage to GDS from make, from an empty build folder: one context bank a channel, global route without overflow, a detailed router that ends on its own with 0 violations (54 minutes on 12 threads in release_1_3), an ECO stage on the routed database whose every round routes to 0 violations, a setup stage on the ECO's extracted database, fill of every layer.
- Port skew: the five `status` registers are clocked ahead of the mean for their budget at the `core_clk` pin and are listed as registers clocked apart for pin timing; every other port register is within 0.5 ns.
- The chip in release 1.3, from an empty build folder: every sign-off check passes but routing, whose only failing item is the `tool:` row top_layer, so the verdict is SIGNOFF OPEN. Slack, electrical, antenna, clocks, DRC, LVS, equivalence, rtl, crossings, sdc, constraints, exceptions, grid, power, IR drop, gatesim, bench, mutants and coverage pass on the kit's cell Liberty, the die-area goal holds, and every own check passes (runs/release_1_3.rst). The setup stage gets there by moving the misplaced clock leaf buffer to its registers, giving clock trunks their diodes, repairing slew, capacitance and setup in each antenna round and hold after the rounds.
- Sign-off reads the installed kit's cell Liberty (revision 0.1.4) at both levels, as the flow, the lane's views and the flat check do; its default, an older copy, read release 1.2's worst path 0.258 ns more optimistic.
- `make handoff` writes each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode (doc/integration.rst).

Open:
- **The chip is not signed off**: its verdict is SIGNOFF OPEN because of the `tool:` row below, and no check of ours can turn that into SIGNOFF PASS.
- The misplaced clock leaf has its cause in the tree stage: the tree builder's obstruction-aware legalizer pushes a branch point that falls inside lane 1's frame buffer SRAM to the macro's far edge and keeps its four registers on it (0.154 ns of slew at typical on the routed wires); the setup stage moves the buffer afterwards. A tree-stage step that moves such leaves to their loads removed the slew item in brno_rrx_cts_2, but that build missed setup by 0.205 ns on lane 0's reset path, so the step is not in the flow (runs/brno_rrx_cts_2.rst).
- The setup stage's rounds route again what they change, and the global router takes some of those nets far around; its last antenna round in release 1.3 found no net over the ratio, and its shift hold round's router needed 31 minutes to end with 0 violations.
- The lane's timing views have a sharp clock edge at the clock pin (no driver), while the chip's tree brings it with about 0.39 ns of slew at slow; the own checks clock-tree and flat-timing see the real edge. Their typical and fast views read setup at the data inputs with a sharp edge, which is optimistic (runs/rrx_lane_views_1.rst).
- One row is a `tool:` row with an own check in its place: sign-off's `routing:top_layer` counts the 34 signal ports, which the pad ring puts on the bond pads in TopMetal2, as nets above Metal5 (own check `top-layer` passes). It was tried again with signoff 1.6d in release 1.1, once more on release 1.1's build after it (`--only routing`), in brno_rrx_signoff_6 and once more on its database with `--only routing`, in brno_rrx_signoff_7, in release 1.2, in brno_rrx_signoff_8 and 9 and in release 1.3, and fails the same way in signoff 1.6d. We read it as a locked limit that states "signals on Metal1 to Metal5" for every net of a chip whose signal ports can only be bond pads; it stays pending.
- Two pieces of lane logic can never act, as the coverage note shows (the Costas loop's first limiter and one arm of the context port's bank prediction). They stay until the lane is rebuilt from RTL, as doc/plan/own_checks.rst says.
- Mutant survivors of sign-off's draw: three in the chip (9, 22 and 98, again in release 1.3) and three in the lane (19, 23 and 99, again in release 1.3) (runs/chip_mutants_2.rst, runs/rrx_lane_mutants_1.rst). Our own miters (`make mutant-proofs`, runs/mutant_proofs_1.rst) prove 22 and 23 equivalent, and 99 only under three assumptions on the decoder's timing that are not proved. They show that 19 changes the filter's output, through a select past the end of the taps that the two-state bench cannot see, and the lane front end's own four-state bench in Icarus fails on it in every case while it passes on the original (runs/mutant_proofs_2.rst); it still survives sign-off's two-state bench. 9 and 98 stay undecided at the chip's ports.
- The bench runs take 91.9 s of simulation at the chip and 60.2 s at the lane in release 1.3, over the 40 s that the sign-off tool aims at.
- Margins are thin: the lane's setup +0.008 ns and hold +0.005 ns, and flat fast hold +0.005 ns.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only lock,design,bench,mutants` on both levels (with coverage on the chip), the pad connectivity proof, the mutant proofs, the lane's flow through placement with its floorplan check, `signoff run --early` on the placed lane and the synthesized chip, the chip floorplan, and our own checks of utilization, reset, the context read and the lane's scan chains. On a clean clone of commit 2e8fc5e with an empty HOME and 3 parallel jobs (`CI_JOBS=3`) it took 25.4 minutes (15 passed, 0 failed); on commit 3012805, beside a 12-thread setup stage and a sign-off run, 28.9 minutes; on commit 2a58e77, beside the 12-thread ECO of brno_rrx_signoff_6, 22.9 minutes.

Other targets:
- `make lane-place`, `make lane-finish`, `make lane-views` build the lane stage by stage into build/rrx_lane/; `make chip-place`, `make chip-groute` (global route and the repairs at it), `make chip-route` (detailed route until the router ends), `make chip-eco` (repair on the extracted routed database), `make chip-setup` (one more setup round on the ECO's extracted database) and `make chip-finish` the chip level into build/brno_rrx/. Each stage is redone when a digest of what it reads changes.
- `make handoff` writes the hand-off views of both levels into build/handoff/ (doc/integration.rst).
- `make signoff` builds both levels to GDS, runs `signoff run --record` on each level (`make signoff-lane`, `make signoff-chip`) and then every own check. From an empty build folder it took 3 hours 37 minutes with `THREADS=11` in release_1_3, beside another chip build, and 2 hours 32 minutes on an idle machine in release_1_2.
- `make mutant-proofs` runs our own SymbiYosys miters of the six mutant survivors into build/mutant_proofs/, each with a bad input on which its harness must fail, and the lane front end's four-state bench on the original and on mutant 19 (22 runs, about 2.6 minutes on one thread, runs/mutant_proofs_2.rst); CI runs it too.
- `make own-checks` runs every own check (among them `scan-shift-final` on both levels' finished netlists and `top-layer` on the finished chip's DEF); `make model` the Murphi models (needs Debian's `rumur`); `make pictures` the floorplan pictures, and `make lane-layout-picture` and `make chip-layout-picture` the pictures of the finished layouts.

Tools the project needs: the `signoff` command, which is the project's sign-off; Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy, Tcl, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | lane, chip and shared wrappers; rtl/chip/brno_rrx.v is generated from the pad table |
| pads/ | the pad table, the one source of the pad ring |
| tb/, tests/ | the chip testbench and its generated cases, unit benches, own checks and the formal pad proof |
| model/ | Python reference models and the Murphi models |
| constraints/ | SDC per level and mode |
| flow/, mk/ | Yosys and OpenROAD scripts per stage, and their make rules |
| signoff/, designs/ | sign-off configurations, the locked limits, pending items and design files |
| doc/ | plan, interface, design review, integration notes, pictures |
| runs/ | the table of runs and the records of runs that decided something |
