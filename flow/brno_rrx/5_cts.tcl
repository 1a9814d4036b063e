source flow/brno_rrx/chip.tcl
source flow/brno_rrx/scan.tcl
load_stage 4_place $chip_sdc

# MACRO CLOCK PINS
# The tree builder puts the lanes, the SRAMs and the clock gates on one macro tree, and
# balancing it against the registers with the lanes' insertion delay left the gated
# registers 2.5 ns ahead of the others. The lanes and the SRAMs leave the clock net for the
# tree and are joined to it afterwards: each SRAM on the leaf of its nearest register, each
# lane at the point of the tree that arrives one lane insertion delay ahead of the mean
# register arrival.
set lanes [instances_of rrx_lane]
set srams [concat [instances_of $context_sram] [instances_of $frame_sram]]
set macro_clocks {}
foreach macro [concat $lanes $srams] {
    set pin [$macro findITerm [expr {[$macro getMaster] eq [[lindex $lanes 0] getMaster] ? "clk" : "A_CLK"}]]
    lappend macro_clocks [list $macro $pin [$pin getNet]]
    $pin disconnect
}

# CLOCK TREE
# clk_core is built from the core_clk pad over the chip's registers and clock gates, and
# clk_half, clk_sample and clk_ring get trees of their own below their muxes. Leaves hold at
# most 8 sinks because the kit's fanout limit of 8 binds clock nets too.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -balance_levels -repair_clock_nets -dont_use_dummy_load
split_clock_fanout 8

# Each SRAM joins the leaf net of the register nearest its clock pin on the ungated tree of
# its own clock, and that leaf's buffer is split again if this takes it over 8 loads.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc tree_root {net} {
    set driver [net_driver $net]
    while {$driver ne "" && [string match clkbuf* [$driver getName]]} {
        set net [[$driver findITerm A] getNet]
        set driver [net_driver $net]
    }
    return $net
}

set leaves {}
foreach inst [[block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set leaf [$clock getNet]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match clkbuf_leaf* [$driver getName]]} continue
    lassign [$clock getAvgXY] found x y
    lappend leaves [list $x $y $leaf [tree_root $leaf] $clock]
}
foreach item $macro_clocks {
    lassign $item sram pin root
    if {[lsearch $srams $sram] < 0} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf $leaves {
        lassign $leaf x y net leaf_root clock
        if {$leaf_root ne $root} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    $pin connect [lindex $best 1]
    puts [format "SRAM CLOCK %s on %s, %.0f um from its register" [$sram getName] [[lindex $best 1] getName] [microns [lindex $best 0]]]
}
split_clock_fanout 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK GATES
# The tree builder leaves the clock gates on a shallow tree of their own, so gated registers
# came out 2.2 ns ahead of the others. Each gate moves onto the register tree of its clock, at
# the point that arrives its own downstream latency ahead of the mean register arrival, and
# the buffers left without loads are removed.
# The earlier of the rising and falling arrivals, which is the active edge's at a register
# behind an inverted clock too
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# A net that feeds the clock tree's buffers or registers' clock pins
proc clock_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clkbuf* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

# Clock arrivals at the registers below a clock net, through the tree's buffers and through
# the muxes and inverters that pass a clock on (the test clock mux, a falling-edge clock pin)
proc register_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match clkbuf* [$inst getName]]} {
            lappend arrivals {*}[register_arrivals [[$inst findITerm X] getNet]]
        } elseif {[string match sg13g2_*df* $master]} {
            if {$pin eq "CLK"} { lappend arrivals [pin_arrival $iterm] }
        } elseif {$pin in {A A0 A1} && [regexp {^sg13g2_(inv|buf|mux2)_} $master]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL" || ![clock_load [$output getNet]]} continue
                lappend arrivals {*}[register_arrivals [$output getNet]]
            }
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The nets of each clock's register tree, from every leaf back to the root
set register_tree [dict create]
foreach leaf $leaves {
    set net [lindex $leaf 2]
    while {![dict exists $register_tree $net]} {
        dict set register_tree $net [lindex $leaf 3]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
    }
}
set arrivals [dict create]
foreach leaf $leaves {
    lassign $leaf x y net root clock
    dict lappend arrivals $root [pin_arrival $clock]
}

proc remove_idle_clock_buffers {} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [[block] getInsts] {
            if {![string match clkbuf* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
}

# The best point of a register tree for a sink that should see the clock at target (ns)
proc tree_point {root target x y} {
    set best {}
    dict for {net net_root} $::register_tree {
        if {$net_root ne $root} continue
        set driver [net_driver $net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        lassign [inst_center $driver] driver_x driver_y
        set cost [expr {abs([pin_arrival $output] - $target) + 0.0005 * [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net [pin_arrival $output]] }
    }
    return [lrange $best 1 2]
}

# The clock divider is moved the same way, its output reaching the clk_half tree.
set gates 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_*df* $master] && [$inst findITerm Q] ne "NULL"} {
        set output [$inst findITerm Q]
    } else {
        continue
    }
    if {[$output getNet] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    set root [tree_root [$clock getNet]]
    set downstream [register_arrivals [$output getNet]]
    if {![dict exists $arrivals $root] || ![llength $downstream]} continue
    set latency [expr {[mean $downstream] - [pin_arrival $clock]}]
    lassign [inst_center $inst] x y
    lassign [tree_point $root [expr {[mean [dict get $arrivals $root]] - $latency}] $x $y] net arrival
    $clock disconnect
    $clock connect $net
    incr gates
}
remove_idle_clock_buffers
puts "CLOCK GATES $gates gates and dividers moved onto the register trees"
estimate_parasitics -placement

# FORWARDED CLOCK
# out_clk leaves from the clk_half leaf buffer nearest its pad, so that it carries the same
# tree latency as the output port's registers.
proc drives_clock_buffer {net} {
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match clkbuf* [[$load getInst] getName]]} { return 1 }
    }
    return 0
}

set half_root [[[block] findInst [get_full_name [get_cells *clock_divider.clock_select.select]]] findITerm X]
set half_root [$half_root getNet]
foreach pad [[block] getInsts] {
    set iterm [$pad findITerm c2p]
    if {![[$pad getMaster] isPad] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[tree_root [$iterm getNet]] ne $half_root} continue
    lassign [$iterm getAvgXY] found pad_x pad_y
    set best {}
    foreach buffer [[block] getInsts] {
        if {![string match clkbuf* [$buffer getName]]} continue
        set net [[$buffer findITerm X] getNet]
        if {$net eq [$iterm getNet] || [drives_clock_buffer $net] || [tree_root $net] ne $half_root} continue
        lassign [inst_center $buffer] x y
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [lindex $best 1]
    puts "FORWARDED CLOCK [$pad getName] on [[lindex $best 1] getName]"
}
remove_idle_clock_buffers
estimate_parasitics -placement

# The lane's insertion delay is the mean of its slow view's max_clock_tree_path arcs.
set file [open [dict get $lane_view lib slow]]
set view [read $file]
close $file
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);} $view all rise fall
set insertion [expr {($rise + $fall) / 2}]
set target [expr {[mean_clock_arrival clk_core slow] - $insertion}]

foreach item $macro_clocks {
    lassign $item lane pin root
    if {[lsearch $lanes $lane] < 0} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [tree_point $root $target $pin_x $pin_y] net arrival
    $pin connect $net
    puts [format "LANE CLOCK %s on %s at %.2f ns, target %.2f ns (insertion %.2f ns)" [$lane getName] \
        [$net getName] $arrival $target $insertion]
}
split_clock_fanout 8
set_propagated_clock [all_clocks]

# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $chip_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency > $build/reports/5_cts_latency.rpt

# REPAIR
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
