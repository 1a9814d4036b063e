# Flat timing of the chip with every lane instance as its netlist and parasitics, one mode and corner a session.
foreach name {MODE CORNER LIBS SDC CHIP_NETLIST CHIP_SPEF LANE_NETLIST LANE_SPEF} {
    if {![info exists ::env($name)]} {
        puts "FLAT ERROR $name is not set"
        exit 1
    }
}

# LIBRARIES AND NETLISTS
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(CHIP_NETLIST)
link_design brno_rrx

# PARASITICS
# The chip's own nets first, then each lane instance's nets from the lane's extraction.
read_spef $::env(CHIP_SPEF)
set lanes [get_cells -filter "ref_name == rrx_lane" *]
if {[llength $lanes] == 0} {
    puts "FLAT ERROR no rrx_lane instance in $::env(CHIP_NETLIST)"
    exit 1
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
report_parasitic_annotation -report_unannotated

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
puts [format "FLAT %s %s lanes %d setup %.3f hold %.3f" $::env(MODE) $::env(CORNER) [llength $lanes] \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
exit 0
