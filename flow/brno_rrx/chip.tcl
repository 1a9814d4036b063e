source flow/common/openroad.tcl

# ROUTING
# The spine's buses need half of the vertical tracks, so the chip keeps 70% of Metal2 and
# Metal3 for the router, where the lane keeps 35% and 50%. A trial global route of the first
# placement overflowed half as much with these.
dict set layer_adjustment Metal2 0.3
dict set layer_adjustment Metal3 0.3

# VIEWS
# Pads and the lane are macros of this level beside the SRAMs. The lane is the view that
# LANE_VIEW names: the lane flow's own, or the abstract of the planned lane.
set io_root $kit_root/sg13g2_io
set io_view [dict create lef $io_root/lef/sg13g2_io.lef lib [dict create \
    slow $io_root/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    typical $io_root/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    fast $io_root/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
set lane_view_prefix [expr {[info exists ::env(LANE_VIEW)] ? $::env(LANE_VIEW) : "build/brno_rrx/rrx_lane_abstract"}]
set lane_libs {}
foreach corner {slow typical fast} {
    set corner_lib ${lane_view_prefix}_$corner.lib
    dict set lane_libs $corner [expr {[file exists $corner_lib] ? $corner_lib : "$lane_view_prefix.lib"}]
}
set lane_view [dict create lef $lane_view_prefix.lef lib $lane_libs]
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

set context_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set frame_sram RM_IHPSG13_1P_512x32_c2_bm_bist
level_setup brno_rrx [list $context_sram $frame_sram $io_view $lane_view]
set chip_sdc constraints/brno_rrx_func.sdc

# QUERIES
# Macros of one master, in the order of their instance names (bank 0 to 3, lane 0 to 2)
proc instances_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
