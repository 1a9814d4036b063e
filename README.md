# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx placed](doc/pictures/brno_rrx_placed.png)

The placed chip (run brno_rrx_core_1): the pad ring in grey, the three lanes in blue (lanes 0 and 1 in the north row, lane 2 in the middle row), the four context banks in the east column and the three frame buffers along the south in yellow, and the chip-level flops (red) and gates (green) in the spine and the bank channels.

## Targets and results

Figures are from commit 668b0bd and the runs named. Nothing is signed off: no `signoff run` has given SIGNOFF PASS at either level yet.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, lane | 8.51 ns; placed slack above about -0.43 ns | placed -0.004 ns; routed +0.153 ns in sign-off | rrx_lane_place_4, rrx_lane_signoff_1 |
| hold, lane, every corner | 0 ns or more | +0.023 ns (fast corner) in sign-off | rrx_lane_signoff_1 |
| setup, slow corner, chip level, placed | as above | +0.025 ns, on the lane's own views | brno_rrx_core_1 |
| swap, last freeze to last restore | at most 117 cycles | 72 cycles (`bench_swap_cycles`) | bench `test=workload` |
| decoded rate of the slowest lane | at least 2,048 kb/s | 2,048 kb/s (`bench_lane_kbps`) | bench `test=workload` |
| context read from the farthest bank | 6 cycles, no multicycle exception | 6 edges for all 96 reads, every lane against every bank | own check `context-read` |
| starting utilization, chip-wide | 52% | 52.15% (core 1,840 um, die 2,541 um) | brno_rrx_core_1 |
| cells, chip-wide, buffers and ties apart | about 31,000 | 35,663 at three lanes | first_synthesis |
| static IR drop, lane | 1.5% (its share of 3%) | 0.081% | rrx_lane_signoff_1 |
| mutants caught, chip level | 26 of 30; 14 of 20 in control | 29 of 30; 20 of 20 | chip_mutants_1 |
| mutants caught, lane | 26 of 30; 14 of 20 in control | 90%; 95% | rrx_lane_signoff_1 |
| coverage | 90% of lines and of branches | chip 99.2% and 97.8%; lane 100% and 97.7% | CI, rrx_lane_signoff_1 |
| no unknown control output after reset | none | none, chip and lane (Icarus, four-state) | own check `reset-xcheck` |
| scan shift through every chain | intact | lane 969 and 969 flops; chip 4,340 and 4,339 flops | own check `scan-shift` |
| pad ring against the pad table | proved | 102 connectivity properties proved | brno_rrx_pads_proof |
| swap protocol | no error or deadlock | 859,616 and 447,458 states, no error | `make model` |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst with its unit sections), the interface (doc/interface.rst), the review table (doc/design_review.rst) and the integration notes.
- Bit-accurate models of the lane front end, the decoder, the frame unit and the output port, the lander model, and the two Murphi models of the swap.
- Full-size RTL of both levels, passing the chip testbench's seven runs under sign-off, with mutants and coverage over their bars.
- Both levels placed on the designed floorplan with slow-corner slack inside the placement target.
- The lane routed to GDS with its views; its whole sign-off run passes 27 checks, among them slack, DRC, LVS, power and IR drop.

Open (each stands in signoff/pending with its figure):
- The chip level is not routed. On the 1,795 um core its global route did not converge (about 7,000 overflow, and 1,440 in a trial with a wider spine); the core is now 1,840 um and its global route has not run.
- Chip clock tree, routing, GDS and whole sign-off run, and the flat timing across both levels, which needs the routed chip.
- The lane's gate simulation fails from two of three random starts on a start-up reset check (rrx_lane_signoff_1); the lane's row in runs/signoff.csv is missing.
- The bench runs take about 120 s of CPU together, over the 40 s that the sign-off tool aims at, so mutant runs take about ten minutes a level.
- One chip mutant (the sequencer's torn-save comparison) survives four directed placements of a cut save.
- RTL freeze is not declared.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only lock,design,bench,mutants` on both levels (with coverage on the chip), the pad connectivity proof, the lane's flow through placement with its floorplan check, `signoff run --early` on the placed lane and the synthesized chip, the chip floorplan, and our own checks of utilization, reset, the context read and the lane's scan chains. It takes about 20 minutes on 8 cores.

Other targets:
- `make lane-place`, `make lane-finish`, `make lane-views` build the lane stage by stage into build/rrx_lane/; `make chip-place` the chip level into build/brno_rrx/.
- `make own-checks` runs every own check; `make model` the Murphi models (needs Debian's `rumur`); `make pictures` the floorplan pictures.
- `signoff run signoff/rrx_lane.toml` and `signoff run signoff/brno_rrx.toml` are the sign-off runs.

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
