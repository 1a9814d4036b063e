source flow/brno_rrx/chip.tcl
set ::clock_tree_built 1
load_stage 6_groute $chip_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $global_route_layers -clock Metal2-Metal5

# DETAILED ROUTE
# From the global route's guides saved with 6_groute, where the antennas were repaired. A
# report is written after every pass (route_drc.rpt-N). The router still leaves thousands of
# violations in the spine before the channel mouths after its first passes (brno_rrx_route_8),
# so it stops after pass 5, at a known time, and what is left is in route_drc.rpt.
set route_end_iteration 5
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_end_iteration -verbose 1

# ANTENNAS
# Diodes are placed at global route only. A repair here would run the router's first pass
# again, which rips up whole regions: one round took the violations from 2,203 to 6,091
# (brno_rrx_route_9). Nets still over the ratio are reported for the sign-off's own check.
set antenna_nets [check_antennas -report_file $build/reports/antenna_route.rpt]
puts "ANTENNA $antenna_nets nets over the ratio after detailed routing"

report_stage 6_route
save_stage 6_route
