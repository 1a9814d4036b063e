| run | stage reached | WNS (ns) | TNS (ns) | hold (ns) | overflow | DRC | area |
|---|---|---|---|---|---|---|---|
| brno_rrx_flow_dev | placement on a development core, figures not kept | - | - | - | - | - | - |
| brno_rrx_pads_proof | pad connectivity proof: pass; mis-wired and short copies: fail | - | - | - | - | - | 80 pads |
| brno_rrx_synth_1 | synthesis with stand-ins for store and sequencer | - | - | - | - | - | 9,497 chip cells, 204,674 um2 |
| brno_rrx_place_1 | placement, lane abstract, no scan, slow corner, ideal clocks | -2.673 | -15.861 | -0.795 | not routed | not run | core 1,814.9 x 1,814.4 um |
| brno_rrx_synth_2 | synthesis of the complete chip RTL | - | - | - | - | - | 9,960 chip cells, 227,156 um2 |
| brno_rrx_place_2 | placement with scan, lane abstract, slow corner, ideal clocks | -3.557 | -18.569 | -0.702 | global route unfinished after 25 min | not run | core 1,794.7 x 1,791.7 um, 51.2% chip-wide |
| brno_rrx_place_3 | placement on the lane's views, north strip, port registers; trial global route | -0.044 | -0.044 | -0.711 | 7,073 (10 iterations) | not run | core 1,794.7 x 1,791.7 um, 51.3% chip-wide |
