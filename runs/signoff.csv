name,figure,value
brno_rrx,bench_lane_kbps,2048
brno_rrx,bench_swap_cycles,72
brno_rrx,cell_area_um2,356279
brno_rrx,core_area_um2,3.37993e+06
brno_rrx,die_area_um2,6.45668e+06
brno_rrx,excepted_endpoints,5684
brno_rrx,exceptions,14
brno_rrx,hold_slack_ns,0.029103
brno_rrx,max_delays_ns,33.51
brno_rrx,period_ns,8.51
brno_rrx,power_mw,56.799
brno_rrx,setup_slack_ns,0.125928
brno_rrx,synth_cells,10251
brno_rrx,timed_endpoints,18434
brno_rrx,wire_length_um,2.07498e+06
rrx_lane,bench_lane_kbps,2048
rrx_lane,bench_swap_cycles,72
rrx_lane,cell_area_um2,230933
rrx_lane,core_area_um2,474647
rrx_lane,die_area_um2,507125
rrx_lane,excepted_endpoints,0
rrx_lane,exceptions,3
rrx_lane,hold_slack_ns,0.005144
rrx_lane,period_ns,8.51
rrx_lane,power_mw,9.46939
rrx_lane,setup_slack_ns,0.008414
rrx_lane,synth_cells,9397
rrx_lane,timed_endpoints,13955
rrx_lane,wire_length_um,601619
