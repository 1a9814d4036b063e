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
    # a context bank stays on its channel's clock buffer (placement)
    if {[string match channel_clock_* [[$pin getNet] getName]]} continue
    lappend macro_clocks [list $macro $pin [$pin getNet]]
    $pin disconnect
}

# CLOCK PLAN
# Target arrivals at the slow corner, against M, the mean arrival of the clock's own registers,
# which the port budgets and the port skew limits count from.
#   clk_core registers, port registers       M, at the tree builder's leaves
#   SRAMs                                    M, on the leaf of their nearest register
#   clock gates                              M at their registers
#   lanes                                    M less the view's insertion, at slow and fast
#   output divider register                  M less divider_lead
#   clk_half registers, out_clk              M plus the divider's own delay
#   clk_sample registers, I capture          M of clk_sample
#   Q capture                                the sample mux output, about 0.6 ns after M

# CLOCK TREE
# clk_core is built from the core_clk pad over the chip's registers and clock gates, and
# clk_half, clk_sample and clk_ring get trees of their own below their muxes. Leaves hold at
# most 8 sinks because the kit's fanout limit of 8 binds clock nets too.
set placed_wires [dict create]
foreach inst [[block] getInsts] {
    if {[string match wire* [$inst getName]]} { dict set placed_wires [$inst getName] 1 }
}
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# The builder's long-wire repair names its buffers wire*, like the placement's repair, while
# the steps below know the tree's buffers by their clkbuf prefix. A wire buffer left out cut
# the tree in two, and the status registers below it found no tree point of their own root.
foreach inst [[block] getInsts] {
    if {![string match wire* [$inst getName]] || [dict exists $placed_wires [$inst getName]]} continue
    puts "CLOCK WIRE BUFFER [$inst getName] renamed clkbuf_[$inst getName]"
    $inst rename clkbuf_[$inst getName]
}
split_clock_fanout 8

# LEAVES ACROSS A MACRO
# The tree builder's H-tree put two branch points of lane 1's gated frame unit clock inside its
# frame buffer SRAM and gave them their registers, and its obstruction-aware legalizer then
# pushed each point out to the SRAM's far edge: the two leaves sat 306 and 336 um from their
# registers, and one of them went over the clock slew limit once routed around the macro
# (brno_rrx_cts_2). A leaf buffer, one that drives only register and clock gate pins, whose
# loads' centre lies more than leaf_distance um away goes to that centre. Where the centre lies
# inside a macro, the loads sit on two sides of it (a third leaf of that clock had two
# registers above the SRAM and two below), and the leaf gets a copy of itself for each side,
# fed from the same net and placed amid that side's loads. The check runs again after the
# clock gates have moved, because that move gives some leaves other loads.
set leaf_distance 100.0

proc centre_of {loads} {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    return [list $x $y]
}

proc macro_at {macros x y} {
    foreach box $macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return $box }
    }
    return ""
}

# the side of the macro that a point lies on, by its nearest edge
proc macro_side {box x y} {
    set gaps [list [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
        [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
    set outside {}
    foreach gap $gaps { if {[lindex $gap 1] < 0} { lappend outside $gap } }
    if {[llength $outside]} { return [lindex [lsort -real -index 1 $outside] 0 0] }
    return [lindex [lsort -real -index 1 $gaps] 0 0]
}

proc place_leaf {inst x y} {
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
}

proc move_far_leaves {distance} {
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set moved 0
    foreach inst [[block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set loads {}
        set leaf 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![regexp {^sg13g2_\w*(df|lgcp)} [[$load getMaster] getName]]} { set leaf 0 }
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [inst_center $load] x y }
            lappend loads [list $x $y $iterm]
        }
        if {!$leaf || ![llength $loads]} continue
        lassign [centre_of $loads] x y
        lassign [inst_center $inst] old_x old_y
        set away [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
        if {$away <= $distance} continue
        set box [macro_at $macros $x $y]
        if {$box eq ""} {
            place_leaf $inst $x $y
            puts [format "CLOCK LEAF %s moved from (%.0f, %.0f) to the centre of its %d loads (%.0f, %.0f) um, %.0f um" \
                [$inst getName] [microns $old_x] [microns $old_y] [llength $loads] [microns $x] [microns $y] $away]
            incr moved
            continue
        }
        set sides [dict create]
        foreach load $loads { dict lappend sides [macro_side $box {*}[lrange $load 0 1]] $load }
        set copy 0
        dict for {side group} $sides {
            set buffer $inst
            if {$copy} {
                set name [$inst getName]_$side
                set buffer [odb::dbInst_create [block] [$inst getMaster] $name]
                set net [odb::dbNet_create [block] ${name}_net]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [[$inst findITerm A] getNet]
                [$buffer findITerm X] connect $net
                foreach load $group {
                    [lindex $load 2] disconnect
                    [lindex $load 2] connect $net
                }
            }
            lassign [centre_of $group] x y
            place_leaf $buffer $x $y
            puts [format "CLOCK LEAF %s for the %d loads %s of a macro at (%.0f, %.0f) um" \
                [$buffer getName] [llength $group] $side [microns $x] [microns $y]]
            incr copy
        }
        incr moved
    }
    return $moved
}
puts "CLOCK LEAF [move_far_leaves $leaf_distance] leaves moved after the tree builder"

# PAD BUFFER
# The tree builder puts its root buffers at the middle of the sinks, so the core_clk pad
# drove about a millimetre of wire with a 1.4 ns slew at slow, and everything hung on that
# net saw it. A buffer beside the pad now drives the trunk.
set core_pad_net [[[[block] findBTerm [get_name [get_ports core_clk]]] getNet] getName]
foreach iterm [[[block] findNet $core_pad_net] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { set core_pad [$iterm getInst] }
}
set pad_output [$core_pad findITerm p2c]
set root_net [$pad_output getNet]
lassign [$pad_output getAvgXY] found pad_x pad_y
set core [[block] getCoreArea]
set buffer_x [expr {min(max($pad_x, [$core xMin] + [dbu 10.0]), [$core xMax] - [dbu 10.0])}]
set buffer_y [expr {min(max($pad_y, [$core yMin] + [dbu 10.0]), [$core yMax] - [dbu 10.0])}]
set pad_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_pad_core_clk]
set trunk [odb::dbNet_create [block] clkbuf_pad_core_clk_net]
$trunk setSigType CLOCK
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $trunk
}
[$pad_buffer findITerm A] connect $root_net
[$pad_buffer findITerm X] connect $trunk
$pad_buffer setLocation $buffer_x $buffer_y
$pad_buffer setPlacementStatus PLACED

# SAMPLE TRUNK
# The Q capture flops see the smp_clk pad's falling edge, about 1 ns later than the rising
# edge that every other clk_sample register sees, so they take their clock straight from the
# sample mux, and the rest of clk_sample comes two buffers later. That puts the clock's mean
# arrival between the I and Q captures, both inside the port skew limit of 0.75 ns.
set sample_root [[[[block] findInst [get_full_name [get_cells *sample_mux.select]]] findITerm X] getNet]
set loads [lmap iterm [$sample_root getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
lassign [inst_center [[lindex $loads 0] getInst]] x y
set net $sample_root
foreach stage {1 2} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_2] clkbuf_sample_trunk_$stage]
    set output [odb::dbNet_create [block] clkbuf_sample_trunk_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}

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
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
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

# CLOCK GATES AND CLOCK INVERTERS
# The tree builder leaves the clock gates on a shallow tree of their own, so gated registers
# came out 2.2 ns ahead of the others. Each gate moves onto the register tree of its clock, at
# the point that arrives its own downstream latency ahead of the mean register arrival, and
# the buffers left without loads are removed. The inverters that clock falling-edge
# registers (the sample bus's Q capture) are moved the same way, on the falling edge.
proc pin_arrival {iterm {edge rise}} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_$edge]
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

# The best point of a register tree for a sink that should see the clock edge at target
# (ns). A net that a pad drives is never a candidate, because its slew reached 1.7 ns.
proc tree_point {root target x y {edge rise}} {
    set best {}
    dict for {net net_root} $::register_tree {
        if {$net_root ne $root} continue
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isPad]} continue
        set output [lindex [lmap iterm [$driver getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        lassign [inst_center $driver] driver_x driver_y
        set arrival [pin_arrival $output $edge]
        set cost [expr {abs($arrival - $target) + 0.0005 * [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
    }
    return [lrange $best 1 2]
}

# A falling-edge group gets an inverter for every 8 registers or 120 um of spread, sized to
# keep the clock slew at its registers under 150 ps, placed amid its share of them. The shares
# are equal, so that the copies arrive together.
proc split_clock_inverter {inst} {
    set master [[ord::get_db] findMaster sg13g2_inv_4]
    $inst swapMaster $master
    set input [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    set copies 1
    set first [lindex $loads 0 0]
    set count 0
    foreach item $loads {
        if {$count == 8 || [lindex $item 0] - $first >= [dbu 120.0]} {
            incr copies
            set first [lindex $item 0]
            set count 0
        }
        incr count
    }
    set share [expr {([llength $loads] + $copies - 1) / $copies}]
    set groups {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        set group [lrange $loads [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
        if {[llength $group]} { lappend groups $group }
    }
    set inverters {}
    foreach group $groups copy [lsearch -all $groups *] {
        if {$copy == 0} {
            set inverter $inst
        } else {
            set name [$inst getName]_split$copy
            set inverter [odb::dbInst_create [block] $master $name]
            set net [odb::dbNet_create [block] ${name}_net]
            $net setSigType CLOCK
            [$inverter findITerm A] connect $input
            [$inverter findITerm Y] connect $net
            foreach item $group {
                [lindex $item 2] disconnect
                [lindex $item 2] connect $net
            }
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend inverters $inverter
    }
    return $inverters
}

set gates 0
set inverters 0
set dividers {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set edge rise
    if {[string match sg13g2_*lgcp* $master]} {
        set output [$inst findITerm GCLK]
        set clock [$inst findITerm CLK]
    } elseif {[string match channel_clock_* [$inst getName]]} {
        set output [$inst findITerm X]
        set clock [$inst findITerm A]
    } elseif {[string match sg13g2_*df* $master] && [$inst findITerm Q] ne "NULL"} {
        set output [$inst findITerm Q]
        set clock [$inst findITerm CLK]
    } elseif {[string match sg13g2_inv_* $master]} {
        set output [$inst findITerm Y]
        set clock [$inst findITerm A]
        set edge fall
    } else {
        continue
    }
    if {[$output getNet] eq "NULL" || [$clock getNet] eq "NULL"} continue
    set downstream [register_arrivals [$output getNet]]
    if {![llength $downstream]} continue
    set pin_name [[$clock getMTerm] getName]
    set group [list $inst]
    if {$edge eq "fall"} {
        set group [split_clock_inverter $inst]
        estimate_parasitics -placement
        set downstream {}
        foreach member $group { lappend downstream {*}[register_arrivals [[$member findITerm Y] getNet]] }
    }
    set root [tree_root [[$inst findITerm $pin_name] getNet]]
    if {![dict exists $arrivals $root]} continue
    if {[string match sg13g2_*df* $master]} {
        lappend dividers [list $inst $root]
        continue
    }
    set latency [expr {[mean $downstream] - [pin_arrival [$inst findITerm $pin_name] $edge]}]
    lassign [inst_center $inst] x y
    lassign [tree_point $root [expr {[mean [dict get $arrivals $root]] - $latency}] $x $y $edge] net arrival
    foreach member $group {
        [$member findITerm $pin_name] disconnect
        [$member findITerm $pin_name] connect $net
    }
    if {$edge eq "fall"} {
        incr inverters [llength $group]
        puts [format "CLOCK INVERTER %s on %s, %d registers %.2f ns below it" [$inst getName] [$net getName] [llength $downstream] $latency]
    } else {
        incr gates
    }
}
remove_idle_clock_buffers
puts "CLOCK GATES $gates gates and $inverters clock inverters moved onto the register trees"
estimate_parasitics -placement

# OUTPUT DIVIDER
# The divider register is a port register of clk_core (scan_en reaches it), so it is held
# to the port skew limit of 0.5 ns around the mean like every other register. It is clocked
# divider_lead ahead of the mean, which keeps clk_half's registers as early as that limit
# allows and leaves less hold to repair between clk_core and clk_half.
set divider_lead 0.25
foreach item $dividers {
    lassign $item inst root
    set clock [$inst findITerm CLK]
    lassign [inst_center $inst] x y
    set target [expr {[mean [dict get $arrivals $root]] - $divider_lead}]
    lassign [tree_point $root $target $x $y] net arrival
    $clock disconnect
    $clock connect $net
    puts [format "DIVIDER %s on %s at %.2f ns, target %.2f ns" [$inst getName] [$net getName] $arrival $target]
}
remove_idle_clock_buffers
split_clock_fanout 8
estimate_parasitics -placement

puts "CLOCK LEAF [move_far_leaves $leaf_distance] leaves moved after the clock gates"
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

# LANES
# A lane's registers see its clock pin's arrival plus the insertion delay of its view (the
# mean of the max_clock_tree_path arcs). The tap is chosen for the worse of the slow and fast
# corners, because the view's insertion shrinks faster with the corner than the chip's tree.
proc view_insertion {corner} {
    set file [open [dict get $::lane_view lib $corner]]
    set view [read $file]
    close $file
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);} $view all rise fall
    return [expr {($rise + $fall) / 2}]
}

# Midway between early and late at each corner, as the port budgets count
proc corner_arrivals {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $clocks clk_core]} { return {} }
    set times [dict get $clocks clk_core]
    return [dict map {corner seconds} $times { expr {$seconds * 1e9} }]
}

set lane_corners {slow fast}
set lane_targets [dict create]
foreach corner $lane_corners {
    dict set lane_targets $corner [expr {[mean_clock_arrival clk_core $corner] - [view_insertion $corner]}]
}
set lane_points {}
dict for {net net_root} $register_tree {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
    set times [corner_arrivals [$driver findITerm X]]
    if {[llength $times]} { lappend lane_points [list $net $net_root $driver $times] }
}
foreach item $macro_clocks {
    lassign $item lane pin root
    if {[lsearch $lanes $lane] < 0} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    foreach point $lane_points {
        lassign $point net net_root driver times
        if {$net_root ne $root} continue
        lassign [inst_center $driver] x y
        set miss 0.0
        foreach corner $lane_corners {
            set miss [expr {max($miss, abs([dict get $times $corner] - [dict get $lane_targets $corner]))}]
        }
        set cost [expr {$miss + 0.0005 * [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $times] }
    }
    lassign $best cost net times
    $pin connect $net
    puts [format "LANE CLOCK %s on %s at %.2f/%.2f ns, target %.2f/%.2f ns (slow/fast)" [$lane getName] [$net getName] \
        [dict get $times slow] [dict get $times fast] [dict get $lane_targets slow] [dict get $lane_targets fast]]
}
split_clock_fanout 8
set_propagated_clock [all_clocks]

# CLOCK SLEW
# A register whose clock pin still sees more than 120 ps of slew at slow (the limit is 150 ps
# at typical) gets a buffer of its own beside it, fed from the net above its leaf so that its
# arrival stays near the leaf's. These are registers at the pads that a leaf reaches over a
# long wire, such as status[*], whose output budget has no room for a later clock.
proc buffer_clock_pins {limit} {
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $limit} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set name clkbuf_slew_[incr ::slew_buffers]
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_4] $name]
        set net [odb::dbNet_create [block] ${name}_net]
        $net setSigType CLOCK
        set feed [$iterm getNet]
        set leaf_driver [net_driver $feed]
        if {$leaf_driver ne "" && [string match clkbuf* [$leaf_driver getName]]} { set feed [[$leaf_driver findITerm A] getNet] }
        [$buffer findITerm A] connect $feed
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr count
    }
    return $count
}

# Splitting a feed net that went over 8 loads can move a register off it, so the check runs
# until it finds nothing, at most three times.
set slew_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    if {![buffer_clock_pins 0.12]} break
    split_clock_fanout 8
}
puts "CLOCK SLEW $slew_buffers registers given a buffer of their own"
estimate_parasitics -placement

# STATUS REGISTERS
# The board samples status at the next edge at core_clk's pin, and the pad alone takes about
# 4.3 ns into 10 pF at slow, so each status register is clocked status_lead ahead of the mean,
# inside the port skew limit of 0.5 ns. Its own buffer beside it is fed from the tree point
# that measures closest to that, and no more than 0.05 ns earlier, among the sixteen nearest
# with an early enough arrival. The register sits at the north edge, 600 um or more from
# any tree net, so the wire's delay decides and is measured for each candidate. The mean
# counts every clk_core register, the gated ones too, and is taken after every other move
# of the tree. Against the ungated registers' mean earlier in the stage, the registers ended
# anywhere from 0.19 to 0.55 ns ahead (brno_rrx_place_12).
# The long wire to the register gets a branch of its own: a buffer beside the tree point's
# driver drives it, so that the tree net keeps only its near sinks. Hung straight on
# the tree nets, the five buffers sat 1,200 to 1,600 um from the drivers of three trunks near
# the root, each of which carries half the tree behind that wire; the ECO routes those trunks
# afresh in every round, and one came back 0.216 pF heavier and moved half the tree's
# registers 1.0 ns later (brno_rrx_eco_4). The branch buffer is moved with each candidate,
# so its delay is in the arrival that is measured. Through the branch, the tree's levels near
# the root lie about 0.27 ns apart at the status registers (this stage on release_1_1's
# placement), so the branch buffer is tried at two sizes at each tree point, and the sixteen
# nearest points are tried: with sg13g2_buf_8 alone and eight points, the registers came 0.02
# to 0.11 ns after the target, and with both sizes and sixteen within 0.05 ns of it.
set status_lead 0.4
set status_branch_masters {sg13g2_buf_8 sg13g2_buf_4}
set status_registers 0
set core_arrivals {}
foreach pin [all_registers -clock_pins -clock clk_core] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend core_arrivals $arrival }
}
set target [expr {[mean $core_arrivals] - $status_lead}]
puts [format "STATUS mean of %d clk_core registers %.2f ns" [llength $core_arrivals] [mean $core_arrivals]]
foreach pad [[block] getInsts] {
    if {![[$pad getMaster] isPad] || ![string match *_status_* [$pad getName]]} continue
    set register [net_driver [[$pad findITerm c2p] getNet]]
    if {$register eq "" || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
        error "status pad [$pad getName] is not driven by a register"
    }
    set clock [$register findITerm CLK]
    set root [tree_root [$clock getNet]]
    set name clkbuf_status_$status_registers
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set tap [odb::dbNet_create [block] ${name}_net]
    $tap setSigType CLOCK
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set branch_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_status_branch_$status_registers]
    set branch [odb::dbNet_create [block] clkbuf_status_branch_${status_registers}_net]
    $branch setSigType CLOCK
    [$branch_buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $branch
    $branch_buffer setPlacementStatus PLACED
    set feed [$branch_buffer findITerm A]
    $feed connect [$clock getNet]
    $clock disconnect
    $clock connect $tap
    [$buffer findITerm X] connect $tap

    lassign [inst_center $register] x y
    set candidates {}
    dict for {net net_root} $::register_tree {
        if {$net_root ne $root} continue
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isPad]} continue
        set output [lindex [lmap iterm [$driver getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        if {[pin_arrival $output] > $target - 0.3} continue
        lassign [inst_center $driver] driver_x driver_y
        lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    set best {}
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 15] {
        set net [lindex $candidate 1]
        $feed disconnect
        $feed connect $net
        lassign [inst_center [net_driver $net]] driver_x driver_y
        $branch_buffer setLocation $driver_x [expr {$driver_y + [dbu 6.0]}]
        foreach branch_master $status_branch_masters {
            $branch_buffer swapMaster [[ord::get_db] findMaster $branch_master]
            estimate_parasitics -placement
            set arrival [pin_arrival $clock]
            if {$arrival < $target - 0.05} continue
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                set best [list $net $arrival $driver_x [expr {$driver_y + [dbu 6.0]}] $branch_master]
            }
        }
    }
    if {$best eq ""} { error "no tree point early enough for [$register getName]" }
    lassign $best net arrival branch_x branch_y branch_master
    $feed disconnect
    $feed connect $net
    $branch_buffer setLocation $branch_x $branch_y
    $branch_buffer swapMaster [[ord::get_db] findMaster $branch_master]
    puts [format "STATUS %s at %.2f ns, target %.2f ns, on a branch of %s %.0f um long from %s" [$register getName] \
        $arrival $target $branch_master [microns [expr {abs($branch_x - $x) + abs($branch_y - $y)}]] [$net getName]]
    incr status_registers
}
if {$status_registers != 5} { error "found $status_registers status registers, expected 5" }
remove_idle_clock_buffers
split_clock_fanout 8
estimate_parasitics -placement

# SAMPLE BUS DELAY
# The Q capture flops are clocked by the smp_clk pad's falling edge, 1.4 ns after the pin at
# slow with the 1 ns input transition, while smp_data may change 1 ns after that edge and
# passes its pad in 0.2 ns. Each smp_data input therefore gets two delay cells (about 1.4 ns
# at slow) ahead of its capture flops, which leaves the setup side about 6.5 ns.
set sample_delays 0
foreach term [[block] getBTerms] {
    if {![string match {smp_data\[*\]} [$term getName]]} continue
    foreach iterm [[$term getNet] getITerms] {
        set pad [$iterm getInst]
        if {![[$pad getMaster] isPad]} continue
        set net [[$pad findITerm p2c] getNet]
        set loads {}
        foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend loads $load } }
        if {![llength $loads]} continue
        set delayed $net
        lassign [[lindex $loads 0] getAvgXY] found x y
        foreach stage {1 2} {
            set delay [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] sample_delay_${sample_delays}_$stage]
            set output [odb::dbNet_create [block] sample_delay_${sample_delays}_${stage}_net]
            [$delay findITerm A] connect $delayed
            [$delay findITerm X] connect $output
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set delayed $output
        }
        foreach load $loads { $load disconnect; $load connect $delayed }
        incr sample_delays
    }
}
puts "SAMPLE BUS $sample_delays smp_data inputs behind two delay cells"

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

# TRUNK RULE
# The trunk nets, those at least two buffers above a leaf, are routed at double width and
# spacing, which keeps their delay close to the estimate here. The nets that feed the leaves
# are left free because they are many and the channel mouths are crowded. The rule is assigned after repair so that repair's buffering
# never meets it, and the route stages keep rules of this name.
create_ndr -name clock_trunk -width {Metal2:Metal5 0.4} -spacing {Metal2:Metal5 0.42}
set trunk_rule [[block] findNonDefaultRule clock_trunk]
set trunks 0
foreach net [[block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
    set upper 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![string match clkbuf* [[$load getInst] getName]]} continue
        if {[drives_clock_buffer [[[$load getInst] findITerm X] getNet]]} { set upper 1 }
    }
    if {!$upper} continue
    $net setNonDefaultRule $trunk_rule
    incr trunks
}
puts "TRUNK RULE on $trunks clock nets"

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
