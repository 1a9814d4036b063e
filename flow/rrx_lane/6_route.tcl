source flow/common/openroad.tcl
level_setup rrx_lane RM_IHPSG13_1P_256x64_c2_bm_bist
set ::clock_tree_built 1
load_stage 5_cts constraints/rrx_lane_func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_global_route
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# ANTENNAS AND FILL
# Fill goes in before detailed routing, where it routes clean, and no decap is used.
repair_antennas -iterations 5 -ratio_margin 10
detailed_placement
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
# The router takes its layers from set_routing_layers and reaches cell pins on Metal1.
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Diodes for what the router left, and the router again on their nets, at most twice.
# The fill makes way for the diodes and comes back before the router.
set rounds 0
while {[check_antennas -report_file $build/reports/antenna.rpt] && $rounds < 2} {
    remove_fillers
    repair_antennas
    detailed_placement
    filler_placement $fill_cells
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
    incr rounds
}

estimate_parasitics -global_routing
report_stage 6_route
save_stage 6_route
