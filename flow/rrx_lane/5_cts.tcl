source flow/common/openroad.tcl
level_setup rrx_lane RM_IHPSG13_1P_256x64_c2_bm_bist
load_stage 4_place constraints/rrx_lane_func.sdc

# CLOCK TREE
# Leaves of at most 8 sinks, because the kit's fanout limit of 8 binds clock nets too.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
split_clock_fanout 8
set_propagated_clock [all_clocks]

# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/rrx_lane_func.sdc
estimate_parasitics -placement
report_clock_skew

# REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100 -skip_buffering

# The SRAM's inputs need about 0.37 ns of hold at the fast corner after a register's
# 0.14 ns clock-to-output, which the delay cells give in one or two stages.
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
