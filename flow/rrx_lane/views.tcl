source flow/common/openroad.tcl
level_setup rrx_lane RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(CORNER)

# One corner in this session. The clock port gets no driver in the views' constraints.
set ::clock_tree_built 1
set ::timing_views 1
read_db $build/7_finish.odb
read_libs [list $corner]
set_level_dont_use
read_sdc constraints/rrx_lane_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/7_finish.spef

write_timing_model -library_name rrx_lane_$corner -cell_name rrx_lane $build/rrx_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/rrx_lane.lef
}
