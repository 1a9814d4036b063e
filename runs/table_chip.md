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
