# Runs

One row for each run that decided something, with its record of the same name beside this file. Figures are at the slow corner, with ideal clocks before the clock tree, unless a row says otherwise. The lane-count study is first_synthesis.rst and the bench's mutant runs are chip_mutants_1.rst. The releases and the closure steps between them are put in order in history.rst.

## Lane (rrx_lane)

| run | stage reached | WNS (ns) | TNS (ns) | hold (ns) | overflow | DRC | area |
|---|---|---|---|---|---|---|---|
| rrx_lane_flow_dev | placement, development top (no figures kept) | - | - | - | - | - | - |
| rrx_lane_place_1, first run | placement, first lane RTL, slow corner, ideal clocks | -1.122 | -39.339 | -0.662 | not routed | not run | 346,204 um2 with SRAM, 73% |
| rrx_lane_place_1, second run | placement, later lane RTL, chains removed, no padding | -0.416 | -16.815 | -0.659 | not routed | not run | 321,049 um2 with SRAM, 68% |
| rrx_lane_place_2, ABC at 8.51 ns | placement, frozen RTL | -0.123 | -1.031 | -0.675 | not routed | not run | 306,913 um2 with SRAM, 65% |
| rrx_lane_place_2, ABC at 6 ns | placement, frozen RTL | -0.196 | -5.142 | -0.691 | not routed | not run | 307,018 um2 with SRAM, 65% |
| rrx_lane_place_3 | placement, frozen RTL, resizing after legalization | -0.115 | -0.538 | -0.691 | not routed | not run | 307,106 um2 with SRAM, 64.7% |
| rrx_lane_place_4 | placement, rewritten front end | -0.004 | -0.032 | -0.652 | not routed | not run | 307,728 um2 with SRAM, 64.8% |
| rrx_lane_cts_1, first run | clock tree, delay cells barred | -1.015 | -12.251 | 0.031 | not routed | not run | 327,786 um2 with SRAM, 69% |
| rrx_lane_cts_1, second run | clock tree, delay cells free | -0.092 | -0.391 | 0.031 | not routed | not run | 323,065 um2 with SRAM, 68% |
| rrx_lane_route_1 | routed and extracted, frozen RTL of place_3 | -0.075 | not measured | 0.017 | 0 | 0 (1 antenna net) | 324,671 um2 with SRAM, 68% |
| rrx_lane_route_2 | routed, extracted, views; rewritten front end; sign-off timing and layout: slack, clocks, electrical, routing pass; grid and antenna fail | 0.279 (sign-off 0.153) | 0.000 | 0.010 (sign-off 0.023) | 0 | 0 (1 antenna net) | 324,108 um2 with SRAM, 68% |
| rrx_lane_route_3 | routed, extracted, views; supply joins and antenna repair; sign-off timing and layout pass except power and IR (no bench) | 0.280 (sign-off 0.153) | 0.000 | 0.010 (sign-off 0.023) | 0 | 0 | 324,114 um2 with SRAM, 68% |
| rrx_lane_signoff_1 | whole sign-off run of the routed lane: 27 checks pass, gatesim and record fail | +0.153 (sign-off) | 0 | +0.023 (sign-off) | 0 | 0 | 230,933 um2 of cells, 68.3% |
| rrx_lane_signoff_2 | whole sign-off run of the same lane with the bench's start-up reset changed: SIGNOFF PASS, 28 checks | +0.153 (sign-off) | 0 | +0.023 (sign-off) | 0 | 0 | 230,933 um2 of cells, 68.3% |
| rrx_lane_signoff_3 | whole sign-off run of the lane with its own fill in the GDS: SIGNOFF PASS, 28 checks | +0.153 (sign-off) | 0 | +0.023 (sign-off) | 0 | 0 | 230,933 um2 of cells, 68.3% |
| rrx_lane_views_1 | timing views of the finished lane (98df5eb): each corner's view at that corner's scaled parasitics, the slow view at a 0.6 ns input slew with that slew as max_transition on every data input; rst_n's slow setup constraint 1.507 -> 1.736 ns | - | - | - | - | - | - |
| release_1_2 (lane) | whole sign-off run of the lane in release 1.2: SIGNOFF PASS, 27 checks, on sign-off's default cell Liberty (revision 0.1.3) | +0.153 (sign-off) | 0 | +0.023 (sign-off) | 0 | 0 | 230,933 um2 of cells |
| brno_rrx_signoff_8 (lane) | whole sign-off run of the same lane on the kit's cell Liberty (revision 0.1.4): SIGNOFF PASS, 27 checks | +0.008 (sign-off) | 0 | +0.005 (sign-off) | 0 | 0 | 230,933 um2 of cells |
| release_1_3 (lane) | whole sign-off run of the lane in release 1.3 (3c63e60), built from an empty folder, on the kit's cell Liberty: SIGNOFF PASS, 27 checks | +0.008 (sign-off) | 0 | +0.005 (sign-off) | 0 | 0 | 230,933 um2 of cells |
| release_1_5 (lane) | whole sign-off run of the lane in release 1.5 (d398d9f), built from an empty folder, lane unchanged since release 1.3: SIGNOFF PASS, 27 checks | +0.008 (sign-off) | 0 | +0.005 (sign-off) | 0 | 0 | 230,933 um2 of cells |

## Chip (brno_rrx)

| run | stage reached | WNS (ns) | TNS (ns) | hold (ns) | overflow | DRC | area |
|---|---|---|---|---|---|---|---|
| brno_rrx_flow_dev | placement on a development core, figures not kept | - | - | - | - | - | - |
| brno_rrx_pads_proof | pad connectivity proof: pass; mis-wired and short copies: fail | - | - | - | - | - | 80 pads |
| brno_rrx_synth_1 | synthesis with stand-ins for store and sequencer | - | - | - | - | - | 9,497 chip cells, 204,674 um2 |
| brno_rrx_place_1 | placement, lane abstract, no scan, slow corner, ideal clocks | -2.673 | -15.861 | -0.795 | not routed | not run | core 1,814.9 x 1,814.4 um |
| brno_rrx_synth_2 | synthesis of the complete chip RTL | - | - | - | - | - | 9,960 chip cells, 227,156 um2 |
| brno_rrx_place_2 | placement with scan, lane abstract, slow corner, ideal clocks | -3.557 | -18.569 | -0.702 | global route unfinished after 25 min | not run | core 1,794.7 x 1,791.7 um, 51.2% chip-wide |
| brno_rrx_place_3 | placement on the lane's views, north strip, port registers; trial global route | -0.044 | -0.044 | -0.711 | 7,073 (10 iterations) | not run | core 1,794.7 x 1,791.7 um, 51.3% chip-wide |
| brno_rrx_place_4 | placement with channel fences, keep-outs and scan stretches; trial global route | -0.049 | -0.049 | -0.690 | 7,176 (30 iterations; 8,959 before) | not run | core 1,794.7 x 1,791.7 um |
| brno_rrx_place_5 | placement with mouth buffers, SRAM pins counted outside; stopped in trial global route | -0.270 | -2.991 | -0.602 | 60,796 (3 iterations) | not run | core 1,794.7 x 1,791.7 um |
| brno_rrx_place_6 | placement with channel mouths; trial global routes over layer adjustments | 0.027 | 0.000 | -0.698 | GRT-0229 stop; 6,990; 3,095 (10 iterations) | not run | core 1,794.7 x 1,791.7 um |
| brno_rrx_place_7 | placement with the mouths split again after repair; trial global route | 0.027 | 0.000 | -0.698 | 5,603 (30 iterations), not converging | not run | core 1,794.7 x 1,791.7 um |
| brno_rrx_cts_1 | clock tree, gates, divider, lanes and SRAMs joined by arrival; both corners in one session | -0.432 | -2.053 | 0.028 | not routed | not run | core 1,794.7 x 1,791.7 um |
| brno_rrx_cts_1 | the same database, one corner per session (slow, fast) | -3.354, -2.613 | -48.359, -12.630 | 0.077, 0.028 | not routed | not run | core 1,794.7 x 1,791.7 um |
| brno_rrx_route_1 | lane antenna diodes (567); global route stopped, not converging | - | - | - | not finished | not run | core 1,794.7 x 1,791.7 um |
| brno_rrx_place_wide_1 | scratch placement with a 260 um spine (core 1,850 um); trial global route | 0.016 | 0.000 | -0.700 | 1,440 (10 iterations), 2,548 (30) | not run | core 1,849.9 x 1,848.4 um, about 48% chip-wide |
| brno_rrx_core_1 | floorplan and placement on the 1,840 um core, lane's own views | +0.025 | 0.000 | -0.696 | not run | not run | core 1,839.8 x 1,837.1 um, 52.15% chip-wide at the floorplan |
| brno_rrx_place_8 | placements with the select at the mouths, 150 um channels, lane reset flops and bank phase copies; trial global routes | -0.350 | -1.519 | -0.679 | 30 (15 iterations; 3,301 before) | not run | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_2 | clock tree (one corner a session) and route stage; global route stopped, not converging | -0.102 (tree) | -0.102 | +0.027 (tree, fast) | 73 (100 iterations) | not run | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_3 | clock tree with plain clock nets in the route stage; global route stopped | +0.072 (tree) | 0.000 | +0.026 (tree, fast) | 51 (50 iterations) | not run | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_4 | route stage from a global route with 34 overflow; stopped in antenna repair after 48 minutes | -1.163 (global route, repaired, both corners) | -11.5 | +0.013 (global route) | 34 (30 iterations) | not run | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_5 | detailed routing without antenna repair ahead of it; unfinished, 1,505 violations at the 8th iteration | -1.163 (global route, repaired) | -11.5 | +0.013 (global route) | 34 (30 iterations) | 1,505 router violations, iteration 8 | core 1,839.8 x 1,837.1 um |
| brno_rrx_place_9 | trial: bank column 12 um off the core's edge, placement density 0.6; global route after the tree | -0.415 | -14.964 | +0.014 (tree, both corners) | 4,733 (30 iterations) | not run | core 1,839.8 x 1,837.1 um |
| brno_rrx_outline | chip-wide utilization on the floorplan databases | - | - | - | - | - | 52.16%, core 1,839.84 x 1,837.08 um, die 2,541 um |
| brno_rrx_place_10 | three placement trials against the router's hot spot at channel A's mouth: density 0.55, mouth buffers inside the channels, padding on the selects; none kept | -0.059 to -0.439 (placed) | - | - | 44 and 47 (30 iterations) | not run | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_6 | route in two stages, router capped at ten passes; first finished chip database and GDS | -1.359 (global route, repaired, both corners) | -254.7 | -0.038 (global route) | 34 (30 iterations) | 810 router violations after pass 10; 159 antenna nets | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_7 | trial H of brno_rrx_place_10 routed with the committed stages; not kept | -0.769 (global route, repaired) | -5.5 | -0.029 (global route) | 47 (30 iterations) | 721 router violations after pass 10; 132 antenna nets | core 1,839.8 x 1,837.1 um |
| brno_rrx_signoff_1 | whole sign-off run of the finished chip of brno_rrx_route_6: 7 checks pass, 13 more pass but had stale pending rows, 11 open | -2.402 (sign-off, slow) | -171.6 (func, slow) | -0.373 (sign-off, shift, slow) | - | 781 router violations; DRC 12 rules; LVS 43 shorts | 341,936 um2 of cells, 73.2% with macros |
| brno_rrx_signoff_2 | whole sign-off run on the rewritten pending list: SIGNOFF OPEN, 19 pass, 11 open; crossings pass afterwards with [[crossing]] entries (--only crossings) | -2.402 (sign-off, slow) | -171.6 (func, slow) | -0.373 (sign-off, shift, slow) | - | 781 router violations; DRC 12 rules; LVS 43 shorts | 341,936 um2 of cells, 73.2% with macros |
| brno_rrx_place_11 | five trial floorplans to global route: one bank a channel, eviction from the channels, select fences, channel clock buffers, every register kept; fp4 kept | -2.970 (global route, before repair) | -234.8 | -1.777 (both corners in one session) | 0 (34 before) | not routed | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_8 | whole flow with one bank a channel to global route; detailed router without a cap, stopped after pass 3 | -0.885 (global route, repaired, both corners) | -14.9 | -0.863 (both corners; clk_half artifact) | 0 (30 iterations, no -allow_congestion) | 4,209 router violations after pass 3 | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_9 | detailed route capped at pass 5, one antenna round | -0.885 (global route, repaired, both corners) | -14.9 | -0.863 (both corners; clk_half artifact) | 0 | 2,203 router violations after pass 5; 6,091 after the antenna round's router pass | core 1,839.8 x 1,837.1 um |
| brno_rrx_eco_1 | first ECO on the routed database, finish, partial sign-off: the ECO's electrical repair took setup to -3.333 ns | -3.333 (sign-off, slow) | - | met (sign-off) | - | 3,692 router violations after the ECO | core 1,839.8 x 1,837.1 um |
| brno_rrx_signoff_3 | ECO without electrical repair, finish, whole sign-off run: equiv, rtl, sdc, crossings, clocks, antenna pass; routing, LVS, slack, electrical, DRC open | -0.411 (sign-off, slow; 20 endpoints) | -3.8 (func, slow) | met in both modes at every corner | - | 3,188 router markers, 1,343 shorts; LVS 75 shorts | core 1,839.8 x 1,837.1 um |
| brno_rrx_place_12 | trial: register file and ring fenced beside the ring pads, spine strip at 40% in placement; status registers ahead of the mean at the tree | -2.265 (global route, before repair), -1.031 after (`status[4]`, 16 mA pad) | -10.4 | -0.363 (both corners; clk_half artifact) | 0 (demand 268,101 against 292,122) | see brno_rrx_route_10 | core 1,839.8 x 1,837.1 um |
| brno_rrx_route_10 | detailed route of the brno_rrx_place_12 trial without a cap, 8 threads, 117 minutes | +0.580 (route stage, both corners, estimated) | 0.000 | -0.483 (both corners; clk_half artifact) | 0 | 0 router violations after pass 22; 47 antenna nets | core 1,839.8 x 1,837.1 um |
| brno_rrx_place_13 | committed flow (03b9905) to global route on a clean clone | -0.741 (global route, before repair) | -5.6 | -0.911 (both corners; clk_half artifact) | 0 (demand 270,840) | not routed | core 1,839.8 x 1,837.1 um |
| brno_rrx_signoff_4 | sign-off of brno_rrx_route_10 without ECO (the ECO stopped on RSZ-0074): routing, DRC and LVS clean | -1.702 (sign-off, slow) | -3.0 | -0.009 (typical) | - | 0 router markers; DRC and LVS clean; 47 antenna nets | core 1,839.8 x 1,837.1 um |
| brno_rrx_eco_2 | ECO stage made to run through: setup repair on Steiner trees (RSZ-0074 gone), electrical repair back, clock diodes taken out, and, at ec52b28, the clock trunks routed afresh in each round (DRT-0206 gone) | -0.547 (ECO's own session, both corners) | -3.3 | -0.720 (both corners; clk_half artifact) | - | 0 router violations in every round at ec52b28 | core 1,839.8 x 1,837.1 um |
| brno_rrx_signoff_5 | clean `make signoff` of commit f034afb from an empty build folder, 2 h 44 min: lane SIGNOFF PASS; chip SIGNOFF FAIL with 32 clock trunks left open by the ECO's router | -0.081 (sign-off, slow) | -0.08 | -0.207 (typical) | 0 | 32 opens; LVS 32 opens; DRC min-area 64 | 353,880 um2 of cells |
| release_1_0 | release 1.0 (ec52b28): ECO with fresh trunks, finish, `make signoff`: lane SIGNOFF PASS; chip SIGNOFF FAIL (clocks), routing, DRC and LVS clean; clock-tree and flat-timing own checks fail | -0.625 (sign-off, slow) | -0.64 | -0.086 (output hold, fast) | 0 | 0 router markers; DRC and LVS clean; 22 antenna nets | 354,452 um2 of cells, 73.6% with macros |
| brno_rrx_eco_3 | ECO with one corner a session and the corners' parasitics, lane clock buffers, long-net and output-hold repair (a430898, c44bc68), and after c44bc68 a hold mend and an electrical round, on the routed database of the clean f034afb build | +0.071 after the electrical round (ECO's own session, slow; -0.262 before it, a recovery path) | 0.000 | +0.028 (shift, fast) | - | 0 router violations in every round; 19 antenna nets; 21 slew and 17 capacitance pins at slow, 14 of them the output pads' board pins | core 1,839.8 x 1,837.1 um |
| release_1_1 | release 1.1 (c44bc68): clean `make signoff THREADS=11` from an empty build folder, 2 h 58 min: lane SIGNOFF PASS; chip SIGNOFF OPEN (25 passed; routing tool row, antenna, slack, electrical open), routing, DRC, LVS and clocks clean; clock-tree and flat-timing own checks fail | -0.212 (recovery, sign-off, slow; setup met) | -2.3 (recovery) | -0.078 (fast, one scan path) | 0 | 0 router markers; DRC and LVS clean; 23 antenna nets | 356,983 um2 of cells, 73.7% with macros |
| mutant_proofs_1 | own SymbiYosys miters of the six mutant survivors (`make mutant-proofs`, 20 runs, about 2.5 minutes on one thread): 22 and 23 proved equivalent, 99 proved under three decoder assumptions, 19 shown to change the filter's output through an out-of-range select, 9 and 98 undecided at the chip's ports | - | - | - | - | - | - |
| mutant_proofs_2 | `make mutant-proofs` with two more runs (22 in all, 2 min 38 s on one thread): the lane front end's four-state Icarus bench passes on the original and fails on mutant 19 (every case, no symbol reaches the model's comparison); mutant 19 stays a survivor of sign-off's two-state bench | - | - | - | - | - | - |
| brno_rrx_eco_4 | four ECO trials (bc55637 to 3e83666) on release 1.1's routed database, none through the stage: EST-0104 in the first electrical round, a 100 um long-net repair whose routing did not converge, a rerouted trunk that moved half the tree by 1.0 ns (recovery -1.676 ns), then GRT-0183 in the func round with the status branches off the trunks; ECO set back to 84a6cd6 (237e18f) | -1.676 (recovery, ECO's own session, slow, second trial) | -98.2 | +0.143 (func, slow) | - | not routed to the end | core 1,839.8 x 1,837.1 um |
| brno_rrx_signoff_6 | the status registers' clock branches (359592b), lane clock buffers only past 0.25 ns (2a58e77) and a setup round after the ECO (1ac5ebc), built from the clock tree on over release 1.1's lane and placement databases, to GDS and sign-off: chip SIGNOFF OPEN, 27 passed (antenna and the routing tool row open; slack and electrical pass; after the ECO alone setup was -0.068 ns); own clock-tree passes, flat-timing fails (-0.115 ns) | +0.205 (recovery, sign-off, slow; setup +0.256) | 0 | +0.070 (fast) | 0 | 0 router markers; DRC and LVS clean; 31 antenna nets | 356,090 um2 of cells |
| brno_rrx_antenna_1 | antenna rounds after the setup round (f43a0b6, 2bb57ae, 6d70044), trial on brno_rrx_signoff_6's ECO database at 4 threads, finish and partial sign-off: repair_antennas round 31 -> 3 nets; own diode placement at the listed pins (repair_antennas stopped in setDiodeLoc) 3 -> 0; slack, electrical, clocks pass | +0.180 (recovery, sign-off, slow; setup +0.429) | 0 | +0.069 (fast) | - | 0 router violations; 0 antenna nets | - |
| brno_rrx_signoff_7 | clean build of the new lane views (98df5eb), antenna rounds with own diodes and driver buffers (commits f43a0b6 to 1e7a051), resumed twice after a stage stopped (GRT-0183 in the ECO, EST-0104 in the setup stage), to GDS and sign-off: chip SIGNOFF FAIL, 25 passed (slack passes; antenna 2 trunk nets; electrical 11 slew pins from surplus diodes and 2 capacitance pins; clock slew 152.87 ps at typical); own checks pass but flat timing (-0.130 ns, a chip path that sign-off reads at +0.136 ns) | +0.136 (sign-off, slow; recovery +0.145) | 0 | +0.068 (fast) | 0 | 0 router markers; DRC and LVS clean; 2 antenna nets | 359,213 um2 of cells |
| release_1_2 | release 1.2 (8234060): clean `make signoff THREADS=11` from an empty build folder, 2 h 32 min, no stop: lane SIGNOFF PASS; chip SIGNOFF OPEN (25 passed; routing tool row, antenna 2 trunks, electrical one net routed far around with its diode, clock slew 152.87 ps at typical open); own checks pass but flat timing (-0.032 ns on the kit's cell Liberty, a path that sign-off's default copy, revision 0.1.3, reads at +0.226 ns) | +0.226 (sign-off, slow, Liberty 0.1.3) | 0 | +0.068 (fast) | 0 | 0 router markers; DRC and LVS clean; 2 antenna nets | 358,603 um2 of cells |
| brno_rrx_signoff_8 | setup stage of 97cc114 (clock leaf moved to its registers, trunk diodes, driver buffers and setup repair in the antenna rounds) on release 1.2's ECO database; lane signed off again on the kit's cell Liberty (SIGNOFF PASS, setup +0.008 ns); chip sign-off at 8aa46f5 stopped in DRC, LVS spoiled by the lane's run beside it: antennas and clock slew clean, setup met, hold and two capacitance pins missed | +0.260 (sign-off, slow, Liberty 0.1.4) | 0 | -0.025 (fast, a scan path) | - | DRC not finished; 0 antenna nets | - |
| brno_rrx_signoff_9 | setup stage of 3012805 (hold rounds after the antenna rounds, driver buffers by the timer's names) on release 1.2's ECO database, finish, sign-off at e0013ab on the kit's cell Liberty: chip SIGNOFF OPEN, 28 passed, only the routing tool row open (slack, electrical, antenna, clocks, DRC, LVS pass); own checks pass, flat timing once it counts the board's side of the pads apart | +0.268 (sign-off, slow, Liberty 0.1.4) | 0 | +0.028 (shift, fast) | 0 | 0 router markers; DRC and LVS clean; 0 antenna nets | 360,596 um2 of cells |
| release_1_3 | release 1.3 (3c63e60): clean `make signoff THREADS=11` from an empty build folder, 3 h 37 min beside brno_rrx_cts_2, no stop, exit status 0: lane SIGNOFF PASS; chip SIGNOFF OPEN, 28 passed, only the routing tool row open; every own check passes; finished DEF identical to brno_rrx_signoff_9's | +0.268 (sign-off, slow, Liberty 0.1.4) | 0 | +0.028 (shift, fast) | 0 | 0 router markers; DRC and LVS clean; 0 antenna nets | 360,596 um2 of cells |
| brno_rrx_cts_2 | release 1.3's placement with a tree-stage step that moves leaf buffers to their loads, through sign-off: no clock leaf over 0.13 ns at the setup stage, but setup missed on lane 0's reset path | -0.205 (sign-off, slow) | -0.205 | see record | 0 | see record | see record |
| brno_rrx_place_14 | the lane reset cone beside each lane's rst_n pin and the tree-stage step for leaves across a macro (split where the loads straddle it), on the floorplan of a rebuild of 985a12c, to global route: reset path slack at slow +3.60/+3.74/+3.60 ns against +1.14/+1.02/+3.12 ns, no leaf left over 100 um from its loads' centre; lanes' clock slew 0.518/0.401/0.331 ns (slow/typical/fast) for the views | -0.668 (global route, after func repair) | -6.007 | -0.733 (global route) | 0 | not routed | see record |
| brno_rrx_setup_stage_1 | ECO and setup stages of the shared procedure file on a rebuild of 985a12c's routed database (route 128 min beside other builds): every session script identical to before, ECO func setup before repair -1.652 ns as in release 1.3; each routing round routes all 67 clock trunks again and spends most of its time in the router's last passes over a few markers; setup stage and its shift hold round not reached | -1.652 (ECO, before repair) | -33.955 | -0.091 (shift, fast, before repair) | 0 | 0 after each ECO round | see record |
| release_1_4_stopped | first clean `make signoff THREADS=11` of commit 015ee81 (reset cone, tree-stage leaf step, lane views at the chip's clock slew, post-route procedure file, mutant tests), stopped in the chip's detailed route after 26 passes and 2 h 4 min: lane SIGNOFF PASS; chip reset paths +3.86/+3.93/+3.78 ns at global route; no chip sign-off | -0.659 (global route, check session) | -4.615 | +0.033 (shift, global route) | 0 | 2 router violations at the stop | see record |
| chip_mutants_3 | tests for the chip's survivors and the decoder timing under lane mutant 99: `stall` gains lane 0's reset in its own save with lane 1 holding the barrier open, and sign-off's mutant check catches 9 (29 of 30, 19 of 20 in control); the own reset check asserts `rst_n` with `clk_core` stopped and fails on 98, which still survives sign-off's bench; `decoder_timing.sby` proves the three decoder assumptions of mutant 99's miter (`make mutant-proofs`, 28 runs) | - | - | - | - | - | - |
| chip_repairs_1 | RTL repairs of the chip level, unit and chip benches before and after: frame CRC-32 preset to zero (old RTL fails every chip run), sample FIFO read pointer kept until the write side is clear (old RTL: 8 and 16 overflow flags at 1 and 2 ns of skew, new: none); bench, coverage and mutants pass | - | - | - | - | - | - |
| brno_rrx_signoff_10 | clean `make signoff THREADS=11` of commit 21a1258 (flow of 015ee81) under `nice`, to the end: lane SIGNOFF PASS; chip SIGNOFF FAIL on electrical (three SRAM read data pins at 79 to 125 fF, a driver buffer at the macro's corner), routing tool row open; every own check passes, lane reset paths +3.398 to +3.763 ns | +0.255 (sign-off, slow) | 0 | +0.051 (sign-off, fast) | 0 | 0 router markers, DRC and LVS pass | 358,370 um2 of cells |
| brno_rrx_cts_3 | clean builds of f97037f and 33eba35 with the chip repairs stopped in the tree stage (no tree point for status_core[0]): a long-wire buffer of the tree builder cut the tree; renamed into the tree in 4829f0a | -0.422 (placement) | -0.422 | -0.694 (placement) | not routed | not run | - |
| release_1_4_stopped_2 | release build of the chip repairs (33eba35, then 4829f0a and 8fa69ba in the same folder): lane SIGNOFF PASS; chip through global route (overflow 0), detailed route stopped after 17 passes and 2 h 1 min, not converging in one 60 x 70 um window at the mouth of the channel between banks 2 and 3 (155 violations after pass 16, 769 after pass 17) | -0.568 (global route, func repaired) | -5.626 | +0.031 (global route, shift) | 0 | 769 router violations after pass 17 | core 1,839.8 x 1,837.1 um |
| release_1_4 | release 1.4 (38ae18f, mouth buffers inside the channels, evicted cells toward their pins): clean `make signoff THREADS=11` from an empty build folder under `nice`, 2 h 59 min, no stop: lane SIGNOFF PASS; chip SIGNOFF FAIL only on the stale electrical pending row, SIGNOFF OPEN on the same build after its removal (e4baeb1, routing tool row open); detailed route 0 violations after 28 passes (84 min); every own check passes, lane reset paths +2.630 to +3.620 ns | +0.126 (sign-off, slow) | 0 | +0.029 (sign-off, shift, fast) | 0 | 0 router markers, DRC and LVS pass | 356,279 um2 of cells |
| tm2_wide_spacing_1 | TopMetal2 wide-line spacing (kit rule TM2.bR) on the chip's grid stage: 2 markers between the core ring's TopMetal2 nets (2 um apart) before d398d9f, none after (8.5 um wide, 5 um apart, pad straps unchanged); the kit deck's TM2.bR gave no marker on two 10 um lines 2 um apart | - | - | - | - | 2 -> 0 TM2.bR markers | - |
| release_1_5 | release 1.5 (d398d9f, core ring's TopMetal2 nets 5 um apart): clean `make signoff THREADS=11` from an empty build folder under `nice`, 3 h 2 min, make exit status 0: lane SIGNOFF PASS; chip SIGNOFF OPEN, 28 passed, routing tool row open; detailed route as in release_1_4 pass for pass; every own check passes, TM2.bR 0 markers, lane reset paths +2.630 to +3.620 ns | +0.126 (sign-off, slow) | 0 | +0.029 (sign-off, shift, fast) | 0 | 0 router markers, DRC and LVS pass | 356,279 um2 of cells |
