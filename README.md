# Brno-RRX

Brno-RRX is the baseband chip of an orbiter's UHF relay transceiver, in IHP SG13G2 at 117.5 MHz. One digitizer feeds it 10-bit complex samples at 40 MS/s. Three receive lanes each track one lander's Proximity-1 session (NCO and matched filter, Gardner timing and Costas carrier loops, a CCSDS K = 7 Viterbi decoder), and at each schedule-slot boundary every lane saves its state to a four-bank context store and restores the next session, so up to 32 sessions share the lanes. Frames leave on a 4-bit port, and the host configures the chip over a serial register ring. The chip holds ten SRAMs and an 80-pad ring. The lane (`rrx_lane`) is hardened once and placed three times by the chip (`brno_rrx`).

![brno_rrx placed](doc/pictures/brno_rrx_placed.png)

The placed chip (run brno_rrx_place_3): the pad ring in grey, the three lanes in blue (lane 0 and lane 1 in the north row, lane 2 in the middle row), the four context banks in the east column and the three frame buffers along the south in yellow, and the chip-level flops (red) and logic (green) in the spine and channels.

## Targets and results

Figures are from commit FIGURES_COMMIT unless a row says otherwise. Nothing is signed off yet: no `signoff run` at either level has given SIGNOFF PASS.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, placed lane | 8.51 ns, slack above about -0.43 ns at placement | WNS -0.004 ns placed; +0.153 ns after routing (sign-off timing check) | rrx_lane_place_4, rrx_lane_route_2 |
| core clock, slow corner, placed chip level | as above | WNS -0.044 ns placed, on the lane's own views | brno_rrx_place_3 |
| hold, routed lane, fast corner | 0 ns or more | +0.023 ns (sign-off timing check) | rrx_lane_route_2 |
| swap, last freeze to last restore | at most 117 cycles | 72 cycles (`bench_swap_cycles`) | bench, `test=workload` |
| decoded rate of the slowest lane | at least 2,048 kb/s | 2,048 kb/s (`bench_lane_kbps`) | bench, `test=workload` |
| context read, farthest bank | 6 cycles, no multicycle exception | 6 edges for every lane and bank in the swap unit bench | tests/unit/swap |
| cells, chip-wide (logic, buffers and ties apart) | about 31,000 | 35,663 at three lanes | first_synthesis |
| chip-wide utilization at placement | 52% | 51.3% (core 1,795 um, die 2,496 um) | brno_rrx_place_3 |
| bench runs | pass | 7 of 7 pass under `signoff run --only bench` | bench |
| mutants caught, all modules | 26 of 30 | 20 of 30 (open) | mutants, chip level |
| mutants caught, control logic | 14 of 20 | 15 of 20 | mutants, chip level |
| pad connectivity from the pad table | proved | 102 properties proved | brno_rrx_pads_proof |
| swap protocol, Murphi | no error | 859,616 and 447,458 states, no error | `make model` |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst with its unit sections), the interface note (doc/interface.rst) and the review table (doc/design_review.rst).
- Bit-accurate models of the lane front end, decoder, frame unit and output port, the lander model, and the two Murphi models of the swap.
- Full-size RTL of both levels, passing the chip testbench's seven runs under sign-off.
- Both levels placed on the designed floorplan with slow-corner slack within the placement target; the lane is also routed with no DRC marker.

Open:
- Mutants over all modules: 20 of 30 caught, against 26. The survivors sit mostly in DSP data paths whose small errors the decoder absorbs; better tests are being written.
- The chip level does not yet route: its trial global route overflows (about 7,000).
- The bench runs take about 130 s of CPU together, over the 40 s that keeps mutants and gate simulation quick.
- Clock trees, routing, GDS and full sign-off of the chip level, coverage, and RTL freeze.

Each open sign-off item stands in signoff/pending with its figure.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs, at both levels, `signoff run --only lock,design,bench,mutants`, the pad connectivity proof, the lane's flow through placement with its floorplan check, and `signoff run --early` on the placed lane and the synthesized chip.

Other targets:
- `make model` runs the Murphi models (outside CI; needs Debian's `rumur`).
- `make lane-place`, `make lane-finish`, `make lane-views` build the lane stage by stage into build/rrx_lane/; `make chip-place` builds the chip level into build/brno_rrx/.
- `make bench` runs the chip testbench under sign-off at both levels.

Tools the project needs: the `signoff` command (the project's sign-off), Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy, Tcl, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | lane, chip and shared wrappers; rtl/chip/brno_rrx.v is generated from pads/ |
| pads/ | the pad table, the one source of the pad ring |
| tb/, tests/ | the chip testbench, its generated cases, unit benches and formal proofs |
| model/ | Python reference models and the Murphi models |
| constraints/ | SDC per level and mode |
| flow/, mk/ | Yosys and OpenROAD scripts per stage, and their make rules |
| signoff/, designs/ | sign-off configurations and design files |
| doc/ | plan, interface, design review |
| runs/ | the table of runs and the records of runs that decided something |
