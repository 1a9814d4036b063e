# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx routed](doc/pictures/brno_rrx_routed.png)

The chip of run brno_rrx_signoff_6 (commit 1ac5ebc), drawn from its GDS (`make chip-layout-picture`): the pad ring with its bond pads and the seal ring, the three lanes (lanes 0 and 1 in the north row, lane 2 in the middle row), the four context banks in the east column, each with a channel of its own below it, and the three frame buffers along the south (yellow), with the fill over the core. The placed floorplan is drawn in doc/pictures/brno_rrx_placed.png, and the routed lane in doc/pictures/rrx_lane_routed.png.

## Release 1.1

Release 1.1 is commit c44bc68. Its figures come from `make signoff THREADS=11` in a fresh clone of that commit with an empty build folder, which built every stage of both levels and ran both sign-offs and the own checks in 2 hours 58 minutes (runs/release_1_1.rst). Release 1.0 (commit ec52b28, runs/release_1_0.rst) had been built on a copied build folder; release 1.1 replaces it.

- **rrx_lane: signed off**, SIGNOFF PASS (27 checks).
- **brno_rrx: not signed off.** The verdict is SIGNOFF OPEN: 25 checks pass, and routing (only the `tool:` row top_layer), antenna, slack and electrical are open, each under its pending row. Routing, DRC, LVS and clocks are clean. Two own checks fail: flat timing and the chip-wide clock check; the other five pass.

Since the release, the clock-tree stage gives each status register's long clock wire a branch buffer of its own (commit 359592b), so that the trunks near the root no longer carry those wires; the ECO buffers a lane's clock only when the lane is more than 0.25 ns early (commit 2a58e77); and a setup round on the ECO's extracted database follows the ECO as a stage of its own (commit 1ac5ebc). Built from the clock tree on at commit 1ac5ebc, with release 1.1's lane and placement databases reused through make's digests, the chip meets setup, recovery and hold in both modes at every corner, has no electrical miss, and passes the own clock-tree check. Its sign-off verdict is SIGNOFF OPEN (27 checks pass): only antennas (31 nets) and the routing `tool:` row are open (runs/brno_rrx_signoff_6.rst). This build is not a release, because it did not start from an empty build folder. Figures below name the run they come from.

## Targets and results

Figures come from release 1.1 (commit c44bc68, runs/release_1_1.rst) unless the row names another run; brno_rrx_signoff_6 is the build of commit 1ac5ebc, with the pending list of 5ce081d (runs/brno_rrx_signoff_6.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, lane | 8.51 ns | +0.153 ns in sign-off, routed and extracted | release_1_1 (lane) |
| hold, lane, every corner | 0 ns or more | +0.023 ns (fast corner) in sign-off | release_1_1 (lane) |
| setup and hold, chip level | as for the lane | met in sign-off in both modes at every corner: setup +0.256 ns (func, slow, lane 0's `rst_n`), recovery +0.205 ns, output setup +0.371 ns, hold +0.070 ns (fast). Release 1.1: recovery -0.212 ns, hold -0.078 ns | brno_rrx_signoff_6 |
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
| antennas | none over the ratio | lane none; **chip 31 nets** (23 in release 1.1), none of them a clock trunk | brno_rrx_signoff_6 |
| electrical | within Liberty and sign-off limits | lane and chip within (0 pins over at every mode and corner; release 1.1 had 91 slew and 16 capacitance pins over) | brno_rrx_signoff_6 |
| chip clock port skew | at most 0.5 ns | met: every port register within the limit; the five `status` registers, clocked ahead for their pin budget, are listed as clocked apart (`[[timing.offset]]`) | release_1_1 |
| mutants caught, chip level | 85% of 30; 70% of 20 in control | 93.3%; 95.0% in control | release_1_1 |
| mutants caught, lane | as above | 28 of 30; 19 of 20 | release_1_1 (lane) |
| coverage | 90% of lines and of branches | chip 99.2% and 98.3%; lane 100% and 98.5% | release_1_1 |
| no unknown control output after reset | none | none, chip and lane (Icarus, four-state) | own check `reset-xcheck` (release_1_1) |
| scan shift through every chain | intact | lane 969 and 969 flops; chip chains of 4,374 and 4,373 flops (5 and 10 on the falling edge), 256 bits intact through each, on the finished netlists | own check `scan-shift-final` (release_1_1) |
| chip-wide clock insertion, lanes against chip registers | each lane's mean within 0.25 ns of the chip's | met: lanes -0.197 to -0.207 ns at slow and +0.006 to +0.016 ns at fast (release 1.1: lane 2 +0.295 and +0.317 ns) | own check `clock-tree` (brno_rrx_signoff_6) |
| flat timing across both levels | met | **missed:** func recovery -0.115 ns at slow (lane 0's reset into its Viterbi metric registers, inside the lane); hold met at every corner (+0.005 ns at fast) | own check `flat-timing` (brno_rrx_signoff_6) |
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
- Chip timing, electrical limits and clock insertion in brno_rrx_signoff_6 (commit 1ac5ebc, not yet a release): sign-off's slack and electrical checks pass at every mode and corner, and the own clock-tree check passes (lanes -0.20 to -0.21 ns at slow and +0.01 to +0.02 ns at fast against the chip registers' mean).
- `make handoff` writes each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode (doc/integration.rst).

Open (each stands in signoff/pending with its figure):
- **Nets that the ECO routes again.** The ECO's rounds route again every net they touch, and in the full database the global router takes some of them far around. After the ECO alone, sign-off missed setup by 0.068 ns at the lanes' `rst_n` on such nets, which the setup round now mends (brno_rrx_signoff_6). The antenna misses remain: only the ECO's func round repairs antennas, and the rounds after it, which route nets again and add buffers, add no diodes.
- Antennas: 31 nets over the ratio after the ECO's antenna repair in brno_rrx_signoff_6 (23 in release 1.1), none of them a clock trunk: 17 are nets of buffers that the ECO added, the rest the sample clock, one sample data net, lane 1's reset synchronizer net, the fifth status register's clock branch and 11 logic nets.
- Flat timing across both levels' netlists (own check `flat-timing`, brno_rrx_signoff_6): func recovery -0.115 ns at slow from lane 0's reset synchronizer into the lane's Viterbi metric registers, inside the lane, on the reset that sign-off meets at lane 0's `rst_n` with +0.256 ns through the lane's view; hold is met at every corner (+0.005 ns at fast). In release 1.1 it failed on recovery (-0.262 ns) and hold (-0.107 ns at fast).
- The lane's timing views are written with its nominal parasitics at every corner, while sign-off scales capacitance by 1.12 at slow and 0.88 at fast. The views are thus a little fast at slow and a little slow at fast, which can hide a hold miss across the lanes' edges at the top. Found by reading the views' script against sign-off's SPEF files; not yet changed, since it changes the chip from its floorplan on. It may account for part of the 0.371 ns by which flat timing reads lane 0's reset path worse than sign-off does at the lane's pin; that share was not measured.
- One row is a `tool:` row with an own check in its place: sign-off's `routing:top_layer` counts the 34 signal ports, which the pad ring puts on the bond pads in TopMetal2, as nets above Metal5 (own check `top-layer` passes). It was tried again with signoff 1.6d in release 1.1, once more on release 1.1's build after it (`--only routing`), and in brno_rrx_signoff_6, and fails the same way.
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
