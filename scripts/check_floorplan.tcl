source flow/common/openroad.tcl
level_setup rrx_lane RM_IHPSG13_1P_256x64_c2_bm_bist

# The placed lane, or the database that CHECK_ODB names
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/4_place.odb"}]
if {![file exists $odb]} {
    puts "FAIL no placed database $odb"
    exit 1
}
read_db $odb
set misses 0

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass $text"
    } else {
        puts "FAIL $text"
        incr ::misses
    }
}

# TARGETS
set die_height 630.0
set side_margin 10.24
set utilization_range {0.55 0.70}
set keepout_below 11.34
set keepout_side 10.0
set chain_count 2

# DIE AND SRAM
set die [[block] getDieArea]
set core [[block] getCoreArea]
set srams [macro_instances]
expect {[llength $srams] == 1} "one SRAM in the lane ([llength $srams])"
set sram [lindex $srams 0]
set sram_box [$sram getBBox]
set sram_width [microns [[$sram getMaster] getWidth]]
set die_width [microns [$die dx]]
expect {abs($die_width - ($sram_width + 2 * $side_margin)) < 0.01} "die width [format %.2f $die_width] um is the SRAM's plus two margins"
expect {abs([microns [$die dy]] - $die_height) < 0.01} "die height [format %.2f [microns [$die dy]]] um"
expect {[$sram getOrient] eq "R0"} "SRAM in R0 with its pin edge facing the logic ([$sram getOrient])"
expect {[$sram getPlacementStatus] in {FIRM LOCKED}} "SRAM placement fixed ([$sram getPlacementStatus])"
set gap_top [microns [expr {[$core yMax] - [$sram_box yMax]}]]
expect {$gap_top >= 0 && $gap_top < $row_height} "SRAM on the north edge of the core ([format %.2f $gap_top] um below it)"

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
expect {$utilization >= $low && $utilization <= $high} \
    "utilization [format %.3f $utilization] (cells [format %.0f $cell_area] um2, SRAM [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"

# KEEP-OUT
set keepout [odb::Rect]
set intruders {}
set x0 [expr {[$sram_box xMin] - [dbu $keepout_side]}]
set x1 [expr {[$sram_box xMax] + [dbu $keepout_side]}]
set y0 [expr {[$sram_box yMin] - [dbu $keepout_below]}]
set y1 [$sram_box yMax]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders [$inst getName]
    }
}
expect {![llength $intruders]} "no cell within [format %.2f $keepout_below] um below or [format %.1f $keepout_side] um beside the SRAM ([llength $intruders] found [lrange $intruders 0 2])"

# PINS
set wrong_side {}
set wrong_layer {}
foreach term [signal_ports] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] != [$die yMin] || [$box xMin] < [$die xMin] + [$die dx] / 2} { lappend wrong_side [$term getName] }
            if {[[$box getTechLayer] getName] ni $signal_layers} { lappend wrong_layer [$term getName] }
        }
    }
}
expect {![llength $wrong_side]} "every signal port on the east half of the south edge ([llength $wrong_side] elsewhere [lrange $wrong_side 0 2])"
expect {![llength $wrong_layer]} "every signal port on Metal1 to Metal5 ([llength $wrong_layer] elsewhere)"
foreach net [list $power_net $ground_net] {
    set layers {}
    foreach term [[[block] findNet $net] getBTerms] {
        foreach pin [$term getBPins] { foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] } }
    }
    expect {[llength $layers] && [lsort -unique $layers] eq "TopMetal1"} "$net pins on TopMetal1 only ([llength $layers] pins)"
}

# ROUTING SETTINGS
expect {[lindex $signal_layers 0] eq "Metal1" && [lindex $signal_layers end] eq "Metal5"} "signal layers $signal_layers"
expect {[lindex [split $global_route_layers -] end] eq "Metal5"} "global route layers $global_route_layers"
expect {[lindex [split $clock_route_layers -] end] eq "Metal5"} "clock route layers $clock_route_layers"

# SCAN CHAINS
set plain_flops {}
set scan_flops {}
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} { lappend scan_flops $inst }
    if {[string match sg13g2_df* $name]} { lappend plain_flops [$inst getName] }
}
expect {![llength $plain_flops]} "every flop is a scan flop ([llength $plain_flops] are not)"
# Scan inputs and ports reached from a net through buffers and delay cells only
proc reach {net} {
    set flops {}
    set ports [lmap term [$net getBTerms] { $term getName }]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend flops $inst
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            lassign [reach [[$inst findITerm X] getNet]] more_flops more_ports
            lappend flops {*}$more_flops
            lappend ports {*}$more_ports
        }
    }
    return [list $flops $ports]
}

# The port that drives a net through buffers only
proc source_port {net} {
    foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return [$term getName] } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return [source_port [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

set lengths {}
set visited 0
set off_enable {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$length <= [llength $scan_flops]} {
        lassign [reach $net] next ports
        if {"scan_out\[$chain\]" in $ports} { set ended 1 }
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        incr length
        if {[source_port [[$flop findITerm SCE] getNet]] ne "scan_en"} { lappend off_enable [$flop getName] }
        set net [[$flop findITerm Q] getNet]
    }
    expect {$ended} "chain $chain ends at scan_out\[$chain\]"
    lappend lengths $length
    incr visited $length
}
expect {![llength $off_enable]} "every scan enable pin on scan_en ([llength $off_enable] are not)"
expect {$visited == [llength $scan_flops]} "chains $lengths cover all [llength $scan_flops] scan flops"
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths within one flop ($lengths)"

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
