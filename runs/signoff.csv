name,figure,value
rrx_lane,bench_lane_kbps,2048
rrx_lane,bench_swap_cycles,72
rrx_lane,cell_area_um2,230933
rrx_lane,core_area_um2,474647
rrx_lane,die_area_um2,507125
rrx_lane,excepted_endpoints,0
rrx_lane,exceptions,3
rrx_lane,hold_slack_ns,0.02328
rrx_lane,period_ns,8.51
rrx_lane,power_mw,9.3313
rrx_lane,setup_slack_ns,0.152952
rrx_lane,synth_cells,9397
rrx_lane,timed_endpoints,13955
rrx_lane,wire_length_um,601619
