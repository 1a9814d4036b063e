source flow/brno_rrx/chip.tcl
set ::clock_tree_built 1
load_stage 5_cts $chip_sdc
set_propagated_clock [all_clocks]

# LANE ANTENNAS
# The lane's abstract has no antenna values, so a net across its edge can break the rule in
# the GDS while check_antennas passes. A diode goes beside each lane input and beside each
# gate input that a lane drives, tied to that net.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global diode diodes
    set inst [odb::dbInst_create [block] $diode lane_antenna_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {$x - [$diode getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr diodes
}

foreach lane [instances_of rrx_lane] {
    set lane_bottom [[$lane getBBox] yMin]
    foreach pin [$lane getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$pin getAvgXY] found x y
        if {[$pin isInputSignal]} {
            add_diode $net $x [expr {$lane_bottom - [dbu 20.0]}]
            continue
        }
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {![$load isInputSignal] || [$master isBlock] || [$master isPad]} continue
            lassign [$load getAvgXY] found x y
            add_diode $net $x $y
        }
    }
}
puts "ANTENNA $diodes diodes at the lanes' pins and the gates they drive"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# CLOCK NETS
# The clock nets lose the tree's non-default rules and may use Metal2. With double spacing and
# Metal3 as their lowest layer, thirty congestion iterations left 578 of overflow in the
# spine, and fifteen left 54 without.
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set_routing_layers -signal $global_route_layers -clock Metal2-Metal5

# GLOBAL ROUTE
# Fifty congestion iterations end at about 50 of overflow in two spots, the foot of channel
# A's mouth and the east end of channel B beside bank 2's pin edge, against 54 after fifteen,
# so the stage goes on with thirty and leaves the rest to the detailed router.
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 6_global_route

# Repair at global route, then the changed nets are routed again.
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage 6_groute
save_stage 6_groute
