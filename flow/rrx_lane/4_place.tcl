source flow/common/openroad.tcl
source flow/common/scan.tcl
level_setup rrx_lane RM_IHPSG13_1P_256x64_c2_bm_bist
load_stage 3_pdn constraints/rrx_lane_func.sdc

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains 2 scan_en {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} {*stage1*}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]
repair_design -max_utilization $max_utilization
report_stage 4_place_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100 -skip_buffering

# DETAILED PLACEMENT
# Legalizing costs the critical paths about 0.2 ns, which a pass of resizing without new
# buffers wins back with small moves.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
