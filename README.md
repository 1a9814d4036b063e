# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx routed](doc/pictures/brno_rrx_routed.png)

The finished chip of run brno_rrx_route_9 with its ECO, drawn from its GDS (`make chip-layout-picture`): the pad ring with its bond pads and the seal ring, the three lanes (lanes 0 and 1 in the north row, lane 2 in the middle row), the four context banks in the east column, each with a channel of its own below it, and the three frame buffers along the south (yellow), with the fill over the core. The placed floorplan is drawn in doc/pictures/brno_rrx_placed.png, and the routed lane in doc/pictures/rrx_lane_routed.png.

## Targets and results

Figures are from the runs named. The chip's latest finished database comes from the scripts of commit 0818dd2 (brno_rrx_route_9 and the ECO run after it), and its whole sign-off run is brno_rrx_signoff_3; rows that still name brno_rrx_signoff_1 are from the previous floorplan (commit b3f48d8). The lane's figures come from the scripts of commit 8d0fc4b with the fill of commit 57e217a, signed off in rrx_lane_signoff_3 (SIGNOFF PASS). The chip level is not signed off: brno_rrx_signoff_3 leaves routing, LVS, slack, electrical and DRC open, each in signoff/pending.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, lane | 8.51 ns | +0.153 ns in sign-off, routed and extracted | rrx_lane_signoff_3 |
| hold, lane, every corner | 0 ns or more | +0.023 ns (fast corner) in sign-off | rrx_lane_signoff_3 |
| setup and hold, chip level | as for the lane | sign-off: setup -0.411 ns (func, slow; 20 of 6,626 endpoints), recovery -0.252 ns (21 endpoints), output setup -0.495 ns (`status[4]`); hold met in both modes at every corner | brno_rrx_signoff_3 |
| swap, last freeze to last restore | at most 117 cycles | 72 cycles (`bench_swap_cycles`) | bench `test=workload` |
| decoded rate of the slowest lane | at least 2,048 kb/s | 2,048 kb/s (`bench_lane_kbps`) | bench `test=workload` |
| context read from the farthest bank | 6 cycles, no multicycle exception | 6 edges for all 96 reads, every lane against every bank | own check `context-read` |
| starting utilization, chip-wide | 52% | 52.16% (core 1,839.84 x 1,837.08 um, die 2,541 um) | brno_rrx_outline |
| cells, chip-wide, buffers and ties apart | about 31,000 | 35,663 at three lanes | first_synthesis |
| static IR drop, lane | 1.5% (its share of 3%) | 0.081% | rrx_lane_signoff_3 |
| static IR drop, chip level | 1.5% | 0.212% | brno_rrx_signoff_3 |
| power, chip with its lanes | - | 56.32 mW (macros 28.42, that is the SRAMs and the lanes as their views give them; pads 9.57; clock 6.12) | brno_rrx_signoff_3 |
| signal layers Metal1 to Metal5 | no signal above Metal5 | chip: every routed net on Metal1 to Metal5; the 34 signal ports on their bond pads (TopMetal2) | own check `top-layer` |
| DRC and LVS | clean | lane clean; chip: 7 spacing rules break at the router's violations in the spine in front of the bank column (M2.b 346, M4.b 117 and five more), LVS finds 75 shorts there; density, fill and pSD.k pass | rrx_lane_signoff_3, brno_rrx_signoff_3 |
| mutants caught, chip level | 85% of 30; 70% of 20 in control | 93.3%; 95.0% in control | brno_rrx_signoff_3 |
| mutants caught, lane | as above | 28 of 30; 19 of 20 | rrx_lane_signoff_3 |
| coverage | 90% of lines and of branches | chip 99.2% and 98.3%; lane 100% and 98.5% | brno_rrx_signoff_3, rrx_lane_signoff_3 |
| no unknown control output after reset | none | none, chip and lane (Icarus, four-state) | own check `reset-xcheck` |
| scan shift through every chain | intact | lane 969 and 969 flops; chip chains of 4,373 flops (5 and 10 on the falling edge), 256 bits intact through each, on the finished netlists | own checks `scan-shift`, `scan-shift-final` |
| chip-wide clock insertion, lanes against chip registers | each lane's mean within 0.25 ns of the chip's | finished chip: every lane within at the slow corner (chip registers 2.256 to 3.016 ns); lane 2 0.269 ns late at the fast corner | own check `clock-tree` on the chip of brno_rrx_signoff_3 |
| pad ring against the pad table | proved | 102 connectivity properties proved | brno_rrx_pads_proof |
| swap protocol | no error or deadlock | 859,616 and 447,458 states, no error | `make model` |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst with its unit sections), the interface (doc/interface.rst, with each port's timing reference and the run that covers each reset), the review table (doc/design_review.rst, with the review of the floorplan with one context bank a channel) and the integration notes.
- Bit-accurate models of the lane front end, the decoder, the frame unit and the output port, the lander model, and the two Murphi models of the swap.
- Full-size RTL of both levels, passing the chip testbench's eight runs under sign-off, with mutants and coverage over their bars. The RTL was frozen at commit df4a311 (doc/plan.rst, RTL freeze); after freeze it gained the scan links between the lanes, with its reason in commit 27f229a.
- The lane: routed to GDS with its own fill and its views, and signed off (SIGNOFF PASS, run rrx_lane_signoff_3).
- The chip's outline at 52% (runs/brno_rrx_outline.rst) and the locked limits of RTL freeze (die area and the chip's cell ceiling).
- The chip through every stage to GDS from make: one context bank a channel, global route without overflow, repair at global route, an ECO stage, fill of every layer. In sign-off (brno_rrx_signoff_3) equivalence, rtl, crossings, clocks, sdc, constraints, exceptions, antenna, grid, power, IR drop, gatesim, bench, mutants and coverage pass, the die-area goal holds, and hold is met in both modes at every corner. The run's verdict is SIGNOFF FAIL only because the antenna row of the pending list had nothing under it any more; that row is gone.
- `make handoff` writes each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode.

Open (each stands in signoff/pending with its figure):
- Routing: with the register file and ring fenced out of the spine, the router ends on its own with 0 violations (brno_rrx_route_10), and sign-off of that trial database finds routing, DRC and LVS clean (brno_rrx_signoff_4). That database is a trial, not yet rebuilt by the committed scripts; its ECO stage stopped on RSZ-0074 (out_valid's net), so it went to sign-off without the ECO, and 47 antenna nets, setup -1.702 ns, recovery -0.205 ns, status -0.476 ns and 145 slew pins are open there.
- Chip timing at the slow corner: setup -0.411 ns on 20 endpoints (from lane 2's reset release flop, placed at the lane's pin, to the frame unit's queue), recovery -0.252 ns (the core reset's distribution carries hold delay cells in series), and `status[4]` output setup -0.495 ns (the register's clock-to-output into its pad and the 16 mA pad into 10 pF).
- Electrical: 94 pins over the slew limit and 42 over the capacitance limit at the slow corner, on long wires that the repair at global route left.
- The chip-wide clock check fails by 0.019 ns at the fast corner (lane 2).
- Flat timing across both levels' netlists: func setup -0.586 ns at the slow corner and hold -0.007 ns at the fast corner (own check `flat-timing` on brno_rrx_signoff_3).
- One row is a `tool:` row with an own check in its place: sign-off's `routing:top_layer` counts the 34 signal ports, which the pad ring puts on the bond pads in TopMetal2, as nets above Metal5 (own check `top-layer` passes).
- pSD.k: the floorplan's pin-escape keep-outs leave one-site row stubs at each bank's east end; the finish stage leaves those rows without fill, and the keep-outs themselves are to be widened at the next floorplan run.
- Two pieces of lane logic can never act, as the coverage note shows (the Costas loop's first limiter and one arm of the context port's bank prediction); they stay until the lane is rebuilt from RTL, as doc/plan/own_checks.rst says.
- Mutant survivors, each with a better test tried or its reason: three in the chip and three in the lane (runs/chip_mutants_2.rst, runs/rrx_lane_mutants_1.rst).
- The bench runs take about 150 s of CPU together, over the 40 s that the sign-off tool aims at.
- Release 1.0 (a clean-checkout `make signoff`) is not made yet: the chip is not signed off, and a clean run with the uncapped router takes about four hours. The lane's sign-off must also be run again, since the pad table change touched rtl/chip/brno_rrx.v (sign-off's levels check).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only lock,design,bench,mutants` on both levels (with coverage on the chip), the pad connectivity proof, the lane's flow through placement with its floorplan check, `signoff run --early` on the placed lane and the synthesized chip, the chip floorplan, and our own checks of utilization, reset, the context read and the lane's scan chains. It took 40 minutes with 3 parallel jobs on a clean clone of commit 8cd2d57 with an empty HOME, while the chip's router ran on 12 threads beside it (14 passed, 0 failed); with 6 jobs on an idle machine it took 20.6 minutes at commit 8d0fc4b.

Other targets:
- `make lane-place`, `make lane-finish`, `make lane-views` build the lane stage by stage into build/rrx_lane/; `make chip-place`, `make chip-groute` (global route and the repairs at it), `make chip-route` (detailed route until the router ends), `make chip-eco` (repair on the extracted routed database) and `make chip-finish` the chip level into build/brno_rrx/. Each stage is redone when a digest of what it reads changes.
- `make handoff` writes the hand-off views of both levels into build/handoff/ (doc/integration.rst).
- `make signoff` builds both levels to GDS, runs `signoff run --record` on each level (`make signoff-lane`, `make signoff-chip`) and then every own check. It takes hours.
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
