# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx placed](doc/pictures/brno_rrx_placed.png)

The placed chip (the placement of runs brno_rrx_route_3 to brno_rrx_route_5): the pad ring in grey, the three lanes in blue (lanes 0 and 1 in the north row, lane 2 in the middle row), the four context banks in the east column and the three frame buffers along the south in yellow, and the chip-level flops (red) and gates (green) in the spine and the 150 um bank channels. The routed lane is drawn in doc/pictures/rrx_lane_routed.png.

## Targets and results

Figures are from the runs named, on the scripts of commit 8d0fc4b. The lane is signed off (SIGNOFF PASS in run rrx_lane_signoff_2). The chip level is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, lane | 8.51 ns | +0.153 ns in sign-off, routed and extracted | rrx_lane_signoff_2 |
| hold, lane, every corner | 0 ns or more | +0.023 ns (fast corner) in sign-off | rrx_lane_signoff_2 |
| setup and hold, chip level | as for the lane | after the clock tree, one corner a session: setup +0.072 ns (slow), hold +0.026 ns (fast); at global route, both corners in one session, -1.163 ns after repair; not routed yet | brno_rrx_route_3, brno_rrx_route_4 |
| swap, last freeze to last restore | at most 117 cycles | 72 cycles (`bench_swap_cycles`) | bench `test=workload` |
| decoded rate of the slowest lane | at least 2,048 kb/s | 2,048 kb/s (`bench_lane_kbps`) | bench `test=workload` |
| context read from the farthest bank | 6 cycles, no multicycle exception | 6 edges for all 96 reads, every lane against every bank | own check `context-read` |
| starting utilization, chip-wide | 52% | 52.16% (core 1,839.84 x 1,837.08 um, die 2,541 um) | brno_rrx_outline |
| cells, chip-wide, buffers and ties apart | about 31,000 | 35,663 at three lanes | first_synthesis |
| static IR drop, lane | 1.5% (its share of 3%) | 0.081% | rrx_lane_signoff_2 |
| static IR drop, chip level | 1.5% | not measured (no routed chip) | - |
| DRC and LVS | clean | lane clean; chip not run, detailed routing unfinished (1,505 router violations at its 8th iteration) | rrx_lane_signoff_2, brno_rrx_route_5 |
| mutants caught, chip level | 85% of 30; 70% of 20 in control | 28 of 30; 19 of 20 | `signoff run --only` of the chip's function checks on commit 8b01ae3 |
| mutants caught, lane | as above | 27 of 30; 19 of 20 | rrx_lane_signoff_2 |
| coverage | 90% of lines and of branches | chip 99.2% and 97.8%; lane 100% and 97.7% | CI, rrx_lane_signoff_2 |
| no unknown control output after reset | none | none, chip and lane (Icarus, four-state) | own check `reset-xcheck` |
| scan shift through every chain | intact | lane 969 and 969 flops; chip 4,341 and 4,341 flops | own check `scan-shift` on the placed netlists |
| chip-wide clock insertion, lanes against chip registers | each lane's mean within 0.25 ns of the chip's | not run on a finished chip; on the clock-tree database +0.044 to +0.086 ns (slow), +0.093 to +0.140 ns (fast) | own check `clock-tree`, brno_rrx_route_3's tree |
| pad ring against the pad table | proved | 102 connectivity properties proved | brno_rrx_pads_proof |
| swap protocol | no error or deadlock | 859,616 and 447,458 states, no error | `make model` |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst with its unit sections), the interface (doc/interface.rst), the review table (doc/design_review.rst) and the integration notes.
- Bit-accurate models of the lane front end, the decoder, the frame unit and the output port, the lander model, and the two Murphi models of the swap.
- Full-size RTL of both levels, passing the chip testbench's seven runs under sign-off, with mutants and coverage over their bars. The RTL is frozen at commit df4a311 (doc/plan.rst, RTL freeze).
- The lane: routed to GDS with its views, and signed off (SIGNOFF PASS, run rrx_lane_signoff_2).
- The chip's outline at 52% (runs/brno_rrx_outline.rst).

Open (each stands in signoff/pending with its figure):
- The chip level has no GDS yet. Its global route ends with 34 of overflow in two spots (run brno_rrx_route_3), antenna repair ahead of the detailed router did not finish (brno_rrx_route_4), and the detailed router was still working down 1,505 violations at its 8th iteration when these figures were taken (brno_rrx_route_5). So the chip's whole sign-off run, the flat timing across both levels and the chip's scan shift on its final netlist have not run. Every check of the chip's sign-off that needs the finished database stands in signoff/pending.
- At global route the chip's setup read -1.163 ns after repair (both corners in one session) on lane 1's frame unit, from the marker search's shift register through 17 gates to `pol_flip`. Hold repair had put a 0.7 ns delay cell on the shift register's output, ahead of its functional fanout, for the scan path that it also drives. The routed and extracted database must still confirm the figure, or an ECO must mend it.
- Two pieces of lane logic can never act, as the coverage note shows: the Costas loop's first limiter and one arm of the context port's bank prediction.
- Four lane mutants and two chip mutants survive (listed in runs/rrx_lane_signoff_2.rst and runs/chip_mutants_1.rst); the chip's new survivor is the per-lane reset synchronizer's second stage without its reset, which changes only when the lane's reset asserts (at once or at the next clock edge) and is not seen at the chip's ports.
- The bench runs take about 120 s of CPU together, over the 40 s that the sign-off tool aims at.
- Coverage leaves 19 branch items unreached; doc/plan/own_checks.rst gives the reason for each (no new test yet).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only lock,design,bench,mutants` on both levels (with coverage on the chip), the pad connectivity proof, the lane's flow through placement with its floorplan check, `signoff run --early` on the placed lane and the synthesized chip, the chip floorplan, and our own checks of utilization, reset, the context read and the lane's scan chains. It took 20.6 minutes with 6 parallel jobs on a clean clone of commit 8d0fc4b with an empty HOME (14 passed, 0 failed).

Other targets:
- `make lane-place`, `make lane-finish`, `make lane-views` build the lane stage by stage into build/rrx_lane/; `make chip-place`, `make chip-route` and `make chip-finish` the chip level into build/brno_rrx/. Each stage is redone when a digest of what it reads changes.
- `make signoff` builds both levels to GDS, runs `signoff run --record` on each level (`make signoff-lane`, `make signoff-chip`) and then every own check. It takes hours.
- `make own-checks` runs every own check; `make model` the Murphi models (needs Debian's `rumur`); `make pictures` the floorplan pictures, and `make lane-layout-picture` and `make chip-layout-picture` the pictures of the finished layouts.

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
