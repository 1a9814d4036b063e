source [file join [file dirname [info script]] settings.tcl]

# Level: its name, macros, build folder and checkpoints
proc level_setup {name macros} {
    set ::level $name
    set ::level_macros $macros
    set ::build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$name"}]
    file mkdir $::build/reports
}

# VIEWS
# Technology, cells and macros. A macro is a kit SRAM by name, or a dict with lef and lib by corner.
proc read_views {{corner_list {slow fast}}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::level_macros { read_lef [macro_lef $macro] }
    read_libs $corner_list
}

proc read_libs {corner_list} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
        read_liberty -corner $corner [cell_lib $corner]
        foreach macro $::level_macros { read_liberty -corner $corner [macro_lib $macro $corner] }
    }
}

proc set_level_dont_use {} {
    foreach pattern $::dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}

proc macro_lef {macro} {
    if {[llength $macro] > 1} { return [dict get $macro lef] }
    return [sram_lef $macro]
}

proc macro_lib {macro corner} {
    if {[llength $macro] > 1} { return [dict get $macro lib $corner] }
    return [sram_lib $macro $corner]
}

# Netlist and constraints of a level
proc read_level {netlist sdc} {
    read_verilog $netlist
    link_design $::level
    set_level_dont_use
    read_sdc $sdc
}

# Checkpoint of an earlier stage, with the views and constraints it was made with
proc load_stage {stage sdc {corner_list {slow fast}}} {
    read_db $::build/$stage.odb
    read_libs $corner_list
    set_level_dont_use
    read_sdc $sdc
    set_level_rc
    set_level_routing
}

# Cells added by repair, the tree and fill get their supply pins joined before each save.
proc save_stage {stage} {
    global_connect
    write_db $::build/$stage.odb
    write_verilog $::build/$stage.v
}

# ROUTING SETUP
proc make_level_tracks {} {
    foreach layer $::signal_layers {
        make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
    }
}

proc set_level_routing {} {
    set_routing_layers -signal $::global_route_layers -clock $::clock_route_layers
    dict for {layer adjustment} $::layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc set_level_rc {} {
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    dict for {via resistance} $::via_resistance { set_layer_rc -via $via -resistance $resistance }
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
    set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
}

# QUERIES
proc block {} { return [ord::get_db_block] }

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc signal_ports {} {
    set found {}
    foreach term [[block] getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { lappend found $term }
    }
    return $found
}

proc microns {dbu} { return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}] }
proc dbu {microns} { return [expr {round($microns * [[block] getDbUnitsPerMicron])}] }

# TIMING REPAIR
# repair_timing can string dozens of buffers in series on one net and then fail on that
# path. Chains of three or more single-load buffers that it inserted are removed again.
proc remove_buffer_chains {{shortest 3}} {
    # Each repair buffer whose only load is another repair buffer
    set follower [dict create]
    set has_leader [dict create]
    foreach inst [[block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] } }
        if {[llength $loads] == 1 && ![llength [$output getBTerms]] && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set follower [$inst getName] [[lindex $loads 0] getName]
            dict set has_leader [[lindex $loads 0] getName] 1
        }
    }

    # Runs from their first buffer; the last buffer of a run drives the real load
    set names {}
    dict for {first next} $follower {
        if {[dict exists $has_leader $first]} continue
        set run [list $first]
        while {[dict exists $follower [lindex $run end]]} { lappend run [dict get $follower [lindex $run end]] }
        if {[llength $run] >= $shortest} { lappend names {*}$run }
    }
    puts "REPAIR removing [llength $names] chained buffers"
    if {[llength $names]} { remove_buffers {*}$names }
}

# CLOCK TREE
# The tree builder limits the leaves to the cluster size but not the buffers above them,
# and the kit's fanout limit holds on clock nets too. A clock buffer with more loads gets
# copies beside it, each driving a share of the loads sorted by position.
proc split_clock_fanout {limit} {
    foreach inst [[block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -integer -index 0 $loads]
        set input [[$inst findITerm A] getNet]
        set master [$inst getMaster]
        set copies [expr {([llength $loads] + $limit - 1) / $limit}]
        set share [expr {([llength $loads] + $copies - 1) / $copies}]
        for {set copy 1} {$copy < $copies} {incr copy} {
            set name [$inst getName]_split$copy
            set buffer [odb::dbInst_create [block] $master $name]
            set net [odb::dbNet_create [block] ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $net
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach item [lrange $loads [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]] {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        puts "CLOCK [$inst getName] split into $copies buffers for [llength $loads] loads"
    }
}

# REPORTS
proc report_stage {stage} {
    set file $::build/reports/$stage.rpt
    report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $file
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    puts "STAGE $stage wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
    report_design_area
}
