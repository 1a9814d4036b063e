# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx routed](doc/pictures/brno_rrx_routed.png)

The chip of run brno_rrx_signoff_7 (commit 1e7a051), drawn from its GDS (`make chip-layout-picture`): the pad ring with its bond pads and the seal ring, the three lanes (lanes 0 and 1 in the north row, lane 2 in the middle row), the four context banks in the east column, each with a channel of its own below it, and the three frame buffers along the south (yellow), with the fill over the core. The placed floorplan is drawn in doc/pictures/brno_rrx_placed.png, and the routed lane in doc/pictures/rrx_lane_routed.png.

## Release 1.1

Release 1.1 is commit c44bc68. Its figures come from `make signoff THREADS=11` in a fresh clone of that commit with an empty build folder, which built every stage of both levels and ran both sign-offs and the own checks in 2 hours 58 minutes (runs/release_1_1.rst). Release 1.0 (commit ec52b28, runs/release_1_0.rst) had been built on a copied build folder; release 1.1 replaces it.

- **rrx_lane: signed off**, SIGNOFF PASS (27 checks).
- **brno_rrx: not signed off.** The verdict is SIGNOFF OPEN: 25 checks pass, and routing (only the `tool:` row top_layer), antenna, slack and electrical are open, each under its pending row. Routing, DRC, LVS and clocks are clean. Two own checks fail: flat timing and the chip-wide clock check; the other five pass.

Since the release: the status registers' clock branches, the lane clock tolerance and a setup stage after the ECO (brno_rrx_signoff_6, commit 1ac5ebc); then lane timing views at each corner's parasitics, the slow one characterised at a 0.6 ns input slew that its pins carry as max_transition (runs/rrx_lane_views_1.rst), antenna repair moved from the ECO to rounds after the setup stage that place diodes themselves, and a buffer at the driver of each net still over a limit after the ECO (runs/brno_rrx_antenna_1.rst, commits f43a0b6 to 1e7a051).

The latest build, brno_rrx_signoff_7 (commit 1e7a051), started from an empty build folder and was resumed twice at later commits after a stage stopped, so it is not called a release (runs/brno_rrx_signoff_7.rst). The lane is SIGNOFF PASS. The chip's verdict is SIGNOFF FAIL: 25 checks pass, slack among them (setup +0.136 ns, hold +0.068 ns); antennas are down to 2 clock trunks (31 in brno_rrx_signoff_6); electrical fails on 11 slew pins caused by surplus antenna diodes (a fault of the antenna rounds, corrected afterwards and not yet built) and 2 capacitance pins; clocks fails on clock slew at typical (152.87 ps against 150 ps at 4 pins). Both new misses are now pending rows. Flat timing fails at -0.130 ns on a chip path that sign-off reads at +0.136 ns; lane 0's reset, the miss of brno_rrx_signoff_6, is met.

## Targets and results

Figures come from release 1.1 (commit c44bc68, runs/release_1_1.rst) unless the row names another run; brno_rrx_signoff_6 is the build of commit 1ac5ebc (runs/brno_rrx_signoff_6.rst), and brno_rrx_signoff_7 the build of commit 1e7a051 (runs/brno_rrx_signoff_7.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, lane | 8.51 ns | +0.153 ns in sign-off, routed and extracted | release_1_1 (lane) |
| hold, lane, every corner | 0 ns or more | +0.023 ns (fast corner) in sign-off | release_1_1 (lane) |
| setup and hold, chip level | as for the lane | met in sign-off in both modes at every corner: setup +0.136 ns (func, slow), recovery +0.145 ns, output setup +0.402 ns, hold +0.068 ns (fast). brno_rrx_signoff_6: setup +0.256 ns, hold +0.070 ns. Release 1.1: recovery -0.212 ns, hold -0.078 ns | brno_rrx_signoff_7 |
| swap, last freeze to last restore | at most 117 cycles | 72 cycles (`bench_swap_cycles`) | release_1_1 (bench) |
| decoded rate of the slowest lane | at least 2,048 kb/s | 2,048 kb/s (`bench_lane_kbps`) | release_1_1 (bench) |
| context read from the farthest bank | 6 cycles, no multicycle exception | 6 edges for all 96 reads; the slowest stage (SRAM access) has 2.239 ns of slack at slow | own checks `context-read`, `context-read-timing` (release_1_1) |
| starting utilization, chip-wide | 52% | 52.29% on the floorplan databases (core 1,839.84 x 1,837.08 um, die 2,541 um) | own check `chip-utilization` (release_1_1) |
| die area | at most 6,456,681 um2 | 6,456,681 um2 | release_1_1 (goals) |
| cells, chip-wide, buffers and ties apart | about 31,000 | 35,663 at three lanes; 35,755 cells of both levels in release 1.1's sign-off | first_synthesis, release_1_1 |
| static IR drop, lane | 1.5% (its share of 3%) | 0.081% | release_1_1 (lane) |
| static IR drop, chip level | 1.5% | 0.210% | release_1_1 |
| power, chip with its lanes | - | 56.27 mW (56.31 mW in release 1.1, with macros 28.42, that is the SRAMs and the lanes as their views give them; pads 9.58; clock 6.68) | brno_rrx_signoff_6 |
| signal layers Metal1 to Metal5 | no signal above Metal5 | every routed net on Metal1 to Metal5 (16,433 nets); the 34 signal ports on their bond pads (TopMetal2) | own check `top-layer` (release_1_1) |
| routing, DRC and LVS | clean | lane and chip clean (no router marker, open or short; DRC and LVS pass) | release_1_1 |
| antennas | none over the ratio | lane none; **chip 2 nets**, both clock trunks with the tree's rule (31 in brno_rrx_signoff_6, 23 in release 1.1) | brno_rrx_signoff_7 |
| electrical | within Liberty and sign-off limits | lane within; **chip 11 slew pins (2.626 ns against 2.507 ns, surplus antenna diodes) and 2 capacitance pins (407.2 and 302.1 fF against 300) over at slow** (0 in brno_rrx_signoff_6; release 1.1 had 91 and 16) | brno_rrx_signoff_7 |
| chip clock port skew | at most 0.5 ns | met: every port register within the limit; the five `status` registers, clocked ahead for their pin budget, are listed as clocked apart (`[[timing.offset]]`) | release_1_1 |
| mutants caught, chip level | 85% of 30; 70% of 20 in control | 93.3%; 95.0% in control | release_1_1 |
| mutants caught, lane | as above | 28 of 30; 19 of 20 | release_1_1 (lane) |
| coverage | 90% of lines and of branches | chip 99.2% and 98.3%; lane 100% and 98.5% | release_1_1 |
| no unknown control output after reset | none | none, chip and lane (Icarus, four-state) | own check `reset-xcheck` (release_1_1) |
| scan shift through every chain | intact | lane 969 and 969 flops; chip chains of 4,374 and 4,373 flops (5 and 10 on the falling edge), 256 bits intact through each, on the finished netlists | own check `scan-shift-final` (release_1_1) |
| chip-wide clock insertion, lanes against chip registers | each lane's mean within 0.25 ns of the chip's | met: lanes -0.167 to -0.178 ns at slow and -0.004 to +0.006 ns at fast (release 1.1: lane 2 +0.295 and +0.317 ns) | own check `clock-tree` (brno_rrx_signoff_7) |
| flat timing across both levels | met | **missed:** func setup -0.130 ns at slow (`u_core.lanes[1].frame_unit.shift[6]` to `pol_flip`, two chip registers, which sign-off reads at +0.136 ns); lane 0's reset, -0.115 ns in brno_rrx_signoff_6, is met; hold met at every corner (+0.005 ns at fast) | own check `flat-timing` (brno_rrx_signoff_7) |
| pad ring against the pad table | proved | 102 connectivity properties proved | brno_rrx_pads_proof |
| swap protocol | no error or deadlock | 859,616 and 447,458 states, no error | `make model` |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst with its unit sections), the interface (doc/interface.rst, with each port's timing reference and the run that covers each reset), the review table (doc/design_review.rst) and the integration notes (doc/integration.rst, with the hand-off views).
- Bit-accurate models of the lane front end, the decoder, the frame unit and the output port, the lander model, and the two Murphi models of the swap.
- Full-size RTL of both levels, passing the chip testbench's runs under sign-off, with mutants and coverage over their bars. The RTL was frozen at commit df4a311 (doc/plan.rst, RTL freeze); after freeze it gained the scan links between the lanes, with its reason in commit 27f229a.
- The lane: routed to GDS with its own fill and its views, and signed off (SIGNOFF PASS in release_1_1).
- The chip through every stage to GDS from make, from an empty build folder: one context bank a channel, global route without overflow, a detailed router that ends on its own with 0 violations (64 minutes on 12 threads in release_1_1), an ECO stage on the routed database whose every round routes to 0 violations, fill of every layer. In release 1.1 the chip's routing, DRC, LVS, clocks, parasitics, equivalence, rtl, crossings, sdc, constraints, exceptions, grid, power, IR drop, gatesim, bench, mutants and coverage checks pass, and the die-area goal holds.
- Port skew: the five `status` registers are clocked ahead of the mean for their budget at the `core_clk` pin and are listed as registers clocked apart for pin timing; every other port register is within 0.5 ns.
- Chip timing and clock insertion in brno_rrx_signoff_7 (commit 1e7a051, not a release): sign-off's slack check passes at every mode and corner, and the own clock-tree check passes (lanes -0.17 to -0.18 ns at slow and within 0.01 ns at fast against the chip registers' mean). Electrical passed in brno_rrx_signoff_6 and fails in brno_rrx_signoff_7 (below).
- `make handoff` writes each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode (doc/integration.rst).

Open (each stands in signoff/pending with its figure):
- **Nets that the ECO routes again.** The ECO's rounds route again every net they touch, and in the full database the global router takes some of them far around. In brno_rrx_signoff_7 two such nets were left with a weak driver on a long wire (7.18 ns of slew, setup -2.000 ns); the setup stage now puts a buffer at such a driver, and slack passes.
- Antennas: 2 nets over the ratio in brno_rrx_signoff_7, both clock trunks that carry the tree's rule and so get no diode (31 in brno_rrx_signoff_6). The antenna rounds after the setup stage put a diode at every gate pin that the check listed, 175 for 55 nets where 60 pins broke the rule; the surplus diodes overloaded one net (below). The rounds now place diodes only at the pins marked over; that change is not yet built.
- Flat timing across both levels' netlists (own check `flat-timing`, brno_rrx_signoff_7): func setup -0.130 ns at slow from `u_core.lanes[1].frame_unit.shift[6]` to `u_core.lanes[1].frame_unit.pol_flip`, two chip registers, which sign-off reads at +0.136 ns; the cause of the difference was not found yet. Lane 0's reset recovery, -0.115 ns in brno_rrx_signoff_6, is met since the lane views are characterised at the slew that the chip delivers. Hold is met at every corner (+0.005 ns at fast).
- Electrical in brno_rrx_signoff_7: 11 slew pins at slow (2.626 ns against 2.507 ns) on the net with the surplus diodes, and 2 capacitance pins (`u_core.context_store.lane[1].port.request_data[30]` 407.2 fF, `u_core.registers.data_low[9]` 302.1 fF, against 300 fF).
- Clock slew in brno_rrx_signoff_7: 152.87 ps at the typical corner against 150 ps, at 4 of 2,933 clock pins on one leaf of lane 1's frame unit's gated tree; not traced yet.
- The lane's timing views have a sharp clock edge at the clock pin (no driver), while the chip's tree brings it with about 0.39 ns of slew at slow; the own checks clock-tree and flat-timing see the real edge. Their typical and fast views read setup at the data inputs with a sharp edge, which is optimistic (runs/rrx_lane_views_1.rst).
- One row is a `tool:` row with an own check in its place: sign-off's `routing:top_layer` counts the 34 signal ports, which the pad ring puts on the bond pads in TopMetal2, as nets above Metal5 (own check `top-layer` passes). It was tried again with signoff 1.6d in release 1.1, once more on release 1.1's build after it (`--only routing`), in brno_rrx_signoff_6 and once more on its database with `--only routing`, and in brno_rrx_signoff_7, and fails the same way in signoff 1.6d.
- Two pieces of lane logic can never act, as the coverage note shows (the Costas loop's first limiter and one arm of the context port's bank prediction). They stay until the lane is rebuilt from RTL, as doc/plan/own_checks.rst says.
- Mutant survivors of sign-off's draw: three in the chip (9, 22 and 98 in release 1.1) and three in the lane (19, 23 and 99) (runs/chip_mutants_2.rst, runs/rrx_lane_mutants_1.rst). Our own miters (`make mutant-proofs`, runs/mutant_proofs_1.rst) prove 22 and 23 equivalent, and 99 only under three assumptions on the decoder's timing that are not proved. They show that 19 changes the filter's output, through a select past the end of the taps that the two-state bench cannot see, and the lane front end's own four-state bench in Icarus fails on it in every case while it passes on the original (runs/mutant_proofs_2.rst); it still survives sign-off's two-state bench. 9 and 98 stay undecided at the chip's ports.
- The bench runs take 63 s of simulation at the chip and 72 s at the lane in release 1.1, over the 40 s that the sign-off tool aims at.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only lock,design,bench,mutants` on both levels (with coverage on the chip), the pad connectivity proof, the mutant proofs, the lane's flow through placement with its floorplan check, `signoff run --early` on the placed lane and the synthesized chip, the chip floorplan, and our own checks of utilization, reset, the context read and the lane's scan chains. On a clean clone of commit 2a58e77 with an empty HOME and 3 parallel jobs (`CI_JOBS=3`), with the 12-thread ECO of brno_rrx_signoff_6 beside it, it took 22.9 minutes (15 passed, 0 failed); at commit c416ee3 it took 21.1 minutes.

Other targets:
- `make lane-place`, `make lane-finish`, `make lane-views` build the lane stage by stage into build/rrx_lane/; `make chip-place`, `make chip-groute` (global route and the repairs at it), `make chip-route` (detailed route until the router ends), `make chip-eco` (repair on the extracted routed database), `make chip-setup` (one more setup round on the ECO's extracted database) and `make chip-finish` the chip level into build/brno_rrx/. Each stage is redone when a digest of what it reads changes.
- `make handoff` writes the hand-off views of both levels into build/handoff/ (doc/integration.rst).
- `make signoff` builds both levels to GDS, runs `signoff run --record` on each level (`make signoff-lane`, `make signoff-chip`) and then every own check. From an empty build folder it took 2 hours 58 minutes with `THREADS=11` (release_1_1).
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
