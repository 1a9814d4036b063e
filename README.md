# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx routed](doc/pictures/brno_rrx_routed.png)

The released chip (release 1.0, commit ec52b28), drawn from its GDS (`make chip-layout-picture`): the pad ring with its bond pads and the seal ring, the three lanes (lanes 0 and 1 in the north row, lane 2 in the middle row), the four context banks in the east column, each with a channel of its own below it, and the three frame buffers along the south (yellow), with the fill over the core. The placed floorplan is drawn in doc/pictures/brno_rrx_placed.png, and the routed lane in doc/pictures/rrx_lane_routed.png.

## Release 1.0

Release 1.0 is commit ec52b28. Its figures come from `make signoff THREADS=11` in a fresh clone of that commit (runs/release_1_0.rst). That clone's build folder held the stages up to the detailed route from a clean run of commit f034afb, whose inputs are the same in both commits. The ECO, the finish stage, both sign-off runs and the own checks were built at ec52b28. No run of ec52b28 has started from an empty build folder; the clean run of f034afb (runs/brno_rrx_signoff_5.rst) took 2 hours 44 minutes.

- **rrx_lane: signed off**, SIGNOFF PASS (27 checks).
- **brno_rrx: not signed off.** The verdict is SIGNOFF FAIL: 24 checks pass, clocks fails (port skew at the status registers, which had no pending row when the run was made), and routing (only the `tool:` row top_layer), antenna, slack and electrical are open. Routing, DRC and LVS are clean. Two own checks fail: flat timing and the chip-wide clock check. With the pending list as it now stands, a second sign-off of the same database ends SIGNOFF OPEN (25 passed; open: routing, antenna, slack, clocks, electrical).

## Targets and results

Every figure is from release 1.0 (commit ec52b28, runs/release_1_0.rst) unless its row names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, lane | 8.51 ns | +0.153 ns in sign-off, routed and extracted | release_1_0 (lane) |
| hold, lane, every corner | 0 ns or more | +0.023 ns (fast corner) in sign-off | release_1_0 (lane) |
| setup and hold, chip level | as for the lane | **missed.** Sign-off: setup -0.625 ns (func, slow; 2 of 6,626 endpoints, lane 0's reset release into the lane's `rst_n`); hold -0.069 ns (fast, 1 endpoint, both modes); output hold -0.086 ns at `ring_dout` (fast); recovery met | release_1_0 |
| swap, last freeze to last restore | at most 117 cycles | 72 cycles (`bench_swap_cycles`) | release_1_0 (bench) |
| decoded rate of the slowest lane | at least 2,048 kb/s | 2,048 kb/s (`bench_lane_kbps`) | release_1_0 (bench) |
| context read from the farthest bank | 6 cycles, no multicycle exception | 6 edges for all 96 reads; the slowest stage (SRAM access) has 2.257 ns of slack at slow | own checks `context-read`, `context-read-timing` |
| starting utilization, chip-wide | 52% | 52.29% on the floorplan databases (core 1,839.84 x 1,837.08 um, die 2,541 um) | own check `chip-utilization` |
| die area | at most 6,456,681 um2 | 6,456,681 um2 | release_1_0 (goals) |
| cells, chip-wide, buffers and ties apart | about 31,000 | 35,663 at three lanes | first_synthesis |
| static IR drop, lane | 1.5% (its share of 3%) | 0.081% | release_1_0 (lane) |
| static IR drop, chip level | 1.5% | 0.209% | release_1_0 |
| power, chip with its lanes | - | 56.24 mW (macros 28.42, that is the SRAMs and the lanes as their views give them; pads 9.58; clock 6.64) | release_1_0 |
| signal layers Metal1 to Metal5 | no signal above Metal5 | every routed net on Metal1 to Metal5; the 34 signal ports on their bond pads (TopMetal2) | own check `top-layer` |
| routing, DRC and LVS | clean | lane and chip clean (no router marker, open or short; DRC and LVS pass) | release_1_0 |
| antennas | none over the ratio | lane none; **chip 22 nets**, three of them clock trunks | release_1_0 |
| electrical | within Liberty and sign-off limits | lane within; **chip 84 slew and 18 capacitance pins** over at slow | release_1_0 |
| chip clock port skew | at most 0.5 ns | **1.094 ns** at the status registers (slow) | release_1_0 |
| mutants caught, chip level | 85% of 30; 70% of 20 in control | 93.3%; 95.0% in control | release_1_0 |
| mutants caught, lane | as above | 28 of 30; 19 of 20 | release_1_0 (lane) |
| coverage | 90% of lines and of branches | chip 99.2% and 98.3%; lane 100% and 98.5% | release_1_0 |
| no unknown control output after reset | none | none, chip and lane (Icarus, four-state) | own check `reset-xcheck` |
| scan shift through every chain | intact | lane 969 and 969 flops; chip chains of 4,374 and 4,373 flops (5 and 10 on the falling edge), 256 bits intact through each, on the finished netlists | own check `scan-shift-final` |
| chip-wide clock insertion, lanes against chip registers | each lane's mean within 0.25 ns of the chip's | **missed:** lanes 0.357 to 0.375 ns early at slow (chip registers' mean 2.781 ns) | own check `clock-tree` |
| flat timing across both levels | met | **missed:** func setup -1.051 ns (slow), hold -0.097 ns (fast) | own check `flat-timing` |
| pad ring against the pad table | proved | 102 connectivity properties proved | brno_rrx_pads_proof |
| swap protocol | no error or deadlock | 859,616 and 447,458 states, no error | `make model` |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst with its unit sections), the interface (doc/interface.rst, with each port's timing reference and the run that covers each reset), the review table (doc/design_review.rst) and the integration notes (doc/integration.rst, with the hand-off views of release 1.0).
- Bit-accurate models of the lane front end, the decoder, the frame unit and the output port, the lander model, and the two Murphi models of the swap.
- Full-size RTL of both levels, passing the chip testbench's runs under sign-off, with mutants and coverage over their bars. The RTL was frozen at commit df4a311 (doc/plan.rst, RTL freeze); after freeze it gained the scan links between the lanes, with its reason in commit 27f229a.
- The lane: routed to GDS with its own fill and its views, and signed off (SIGNOFF PASS in release_1_0).
- The chip through every stage to GDS from make: one context bank a channel, global route without overflow, a detailed router that ends on its own with 0 violations (19 passes, 57 minutes on 12 threads), an ECO stage on the routed database, fill of every layer. In release 1.0 the chip's routing, DRC, LVS, parasitics, equivalence, rtl, crossings, sdc, constraints, exceptions, grid, power, IR drop, gatesim, bench, mutants and coverage checks pass, and the die-area goal holds.
- `make handoff` writes each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode (release 1.0's views: doc/integration.rst).

Open (each stands in signoff/pending with its figure):
- **Clock trunks in the ECO.** This is the chip's limiting problem at release 1.0. The ECO's router, started on the clock trunks' wires, left 32 trunks open (brno_rrx_signoff_5). Routing the trunks afresh in the ECO (release 1.0) is clean, but the trunks are then 7% longer and the chip registers clock 0.58 ns later at slow, while the lanes, near the root, move 0.15 to 0.22 ns. From that come the chip-wide clock check's miss (lanes 0.36 to 0.38 ns early), the setup miss into lane 0's `rst_n` (-0.625 ns) and most of flat timing's -1.051 ns. Three well-founded attempts have missed, so this stays pending with release 1.0's figures. The third kept the trunks' wires and hid their rule from the ECO's router, and its next round's router again found 13 trunks open (runs/brno_rrx_eco_2.rst).
- Port skew at the five status port registers: 1.094 ns at slow in release 1.0 (limit 0.5 ns). These registers are clocked ahead of the mean on purpose, for status's budget at the `core_clk` pin (doc/interface.rst), and the sign-off configuration now lists them under `[[timing.offset]]`, registers clocked apart for pin timing. A `--only clocks` sign-off of release 1.0's database with that entry passed every clocks item, so the pending row is gone; the figures of the next full run will show it.
- Hold -0.069 ns at the fast corner on one scan path, and output hold -0.086 ns at `ring_dout`. The ECO repairs hold in sessions that load both corners, where a divided clock's latency mixes the corners. Its repair stopped on endpoints that sign-off passes (the output port registers at -0.92 ns in the ECO's view).
- Electrical: 84 slew and 18 capacitance pins over at slow, on long wires (the register file's readback registers, the sample FIFO's outputs, gates with 5.5 ns input slew).
- Antennas: 22 nets over the ratio, three of them clock trunks whose ECO diodes are taken out.
- Flat timing across both levels' netlists: func setup -1.051 ns at slow, hold -0.097 ns at fast (own check `flat-timing`).
- One row is a `tool:` row with an own check in its place: sign-off's `routing:top_layer` counts the 34 signal ports, which the pad ring puts on the bond pads in TopMetal2, as nets above Metal5 (own check `top-layer` passes). It was tried again with signoff 1.6d in release 1.0 and fails the same way.
- Two pieces of lane logic can never act, as the coverage note shows (the Costas loop's first limiter and one arm of the context port's bank prediction). They stay until the lane is rebuilt from RTL, as doc/plan/own_checks.rst says.
- Mutant survivors, each with a better test tried or its reason: three in the chip (9, 22 and 98 in release 1.0) and three in the lane (runs/chip_mutants_2.rst, runs/rrx_lane_mutants_1.rst).
- The bench runs take about 72 s of CPU together, over the 40 s that the sign-off tool aims at.
- No run of release 1.0's commit has started from an empty build folder (see Release 1.0).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only lock,design,bench,mutants` on both levels (with coverage on the chip), the pad connectivity proof, the lane's flow through placement with its floorplan check, `signoff run --early` on the placed lane and the synthesized chip, the chip floorplan, and our own checks of utilization, reset, the context read and the lane's scan chains. On a clean clone of commit ec52b28 (release 1.0) with an empty HOME and 3 parallel jobs (`CI_JOBS=3`), with an ECO run on 12 threads beside it, it took 22.3 minutes (14 passed, 0 failed); with 6 jobs on an idle machine it took 20.6 minutes at commit 8d0fc4b.

Other targets:
- `make lane-place`, `make lane-finish`, `make lane-views` build the lane stage by stage into build/rrx_lane/; `make chip-place`, `make chip-groute` (global route and the repairs at it), `make chip-route` (detailed route until the router ends), `make chip-eco` (repair on the extracted routed database) and `make chip-finish` the chip level into build/brno_rrx/. Each stage is redone when a digest of what it reads changes.
- `make handoff` writes the hand-off views of both levels into build/handoff/ (doc/integration.rst).
- `make signoff` builds both levels to GDS, runs `signoff run --record` on each level (`make signoff-lane`, `make signoff-chip`) and then every own check. From an empty build folder it took 2 hours 44 minutes with `THREADS=11` (brno_rrx_signoff_5).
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
