source flow/brno_rrx/chip.tcl
set ::clock_tree_built 1
load_stage 6_groute $chip_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $global_route_layers -clock Metal2-Metal5

# DETAILED ROUTE
# From the global route's guides saved with 6_groute, where the antennas were repaired. A
# report is written after every pass (route_drc.rpt-N). With the register file out of the
# spine the router ends on its own: 0 violations after 23 passes (brno_rrx_route_10).
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

# ANTENNAS
# Diodes are placed at global route only. A repair here would run the router's first pass
# again, which rips up whole regions: one round took the violations from 2,203 to 6,091
# (brno_rrx_route_9). Nets still over the ratio are reported here, and the ECO stage gives
# them diodes within its own router passes.
set antenna_nets [check_antennas -report_file $build/reports/antenna_route.rpt]
puts "ANTENNA $antenna_nets nets over the ratio after detailed routing"

report_stage 6_route
save_stage 6_route
