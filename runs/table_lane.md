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
