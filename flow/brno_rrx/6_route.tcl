source flow/brno_rrx/chip.tcl
set ::clock_tree_built 1
load_stage 6_groute $chip_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $global_route_layers -clock Metal2-Metal5

# DETAILED ROUTE
# From the global route's guides saved with 6_groute. Antenna repair ahead of the detailed
# router reroutes its nets globally, and with the last overflow left each such pass ran for
# tens of minutes, so the router runs first and the antennas are only counted after it.
# The router's iterations are capped, so that the stage ends in a fixed number of passes;
# the violations left after the last are in route_drc.rpt, and a report is written after
# every pass (route_drc.rpt-N).
set route_end_iteration 10
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_end_iteration -verbose 1
puts "ANTENNA [check_antennas -report_file $build/reports/antenna.rpt] nets over the ratio after detailed routing"

report_stage 6_route
save_stage 6_route
