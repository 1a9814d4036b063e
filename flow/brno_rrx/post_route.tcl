# SESSIONS
# Extraction drops the router's patches from the database in memory, and func and shift
# cannot share one session (func's clk_half leaks into shift's paths there), so extraction
# and each mode run in an openroad session of their own. A session's script sources chip.tcl
# only. run_session writes into it the procedures that the repair rounds share and the values
# that it is given.
proc run_session {name values body} {
    set file [open $::build/$name.tcl w]
    puts $file "source flow/brno_rrx/chip.tcl\nset ::clock_tree_built 1\nset ::session $name\nset ::eco_corners {slow fast}"
    puts $file [list set ::rc_corner_scale $::rc_corner_scale]
    puts $file [list set ::eco_setup_margin $::eco_setup_margin]
    puts $file [list set ::eco_hold_margin $::eco_hold_margin]
    foreach procedure {read_parasitics report_eco eco_snapshot eco_route route_changed repair_setup_steiner
            clock_register_mean balance_lane_clocks over_limit_nets repair_long_nets mend_hold} {
        puts $file [list proc $procedure [info args $procedure] [info body $procedure]]
    }
    dict for {key value} $values { puts $file [list set $key $value] }
    puts $file $body
    close $file
    exec openroad -threads [ord::thread_count] -no_init -no_splash -exit -log $::build/$name.log \
        $::build/$name.tcl >@ stdout 2>@ stderr
}

# Definitions of further procedures, for the body of a session that calls them
proc session_procs {names} {
    set text ""
    foreach name $names { append text [list proc $name [info args $name] [info body $name]] \n }
    return $text
}

# PARASITICS
# The platform's rules give one set of nominal parasitics. The corners scale its capacitance
# as sign-off's do (its timing help: slow with maximum RC, fast with minimum, about 11% from
# nominal; its slow and fast SPEF files of release_1_0 carry *C_UNIT 1.12 PF and 0.88 PF over
# the same values). With the nominal file read at both corners, the ECO saw lane 0's reset
# release at -0.036 ns, where sign-off measured -0.625 ns, and repaired nothing there.
set rc_corner_scale {slow 1.12 fast 0.88}

proc extract {stage} {
    run_session ${stage}_extract [list stage $stage] {
        read_db $build/$stage.odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
        write_spef $build/$stage.spef
    }
    set file [open $::build/$stage.spef]
    set text [read $file]
    close $file
    foreach {corner scale} $::rc_corner_scale {
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
            error "no *C_UNIT 1 PF line in $stage.spef"
        }
        set file [open $::build/${stage}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
}

proc read_parasitics {stage} {
    foreach corner $::eco_corners { read_spef -corner $corner $::build/${stage}_$corner.spef }
}

# REPAIR MARGINS
# Margins of the ECO's repairs. The routing of a round and the rounds after it moved slack by a
# few tens of picoseconds: a lane frame unit's path repaired to +0.038 ns in the func round read
# -0.038 ns after the hold rounds, and fast hold repaired at 0.03 ns left ring_dout and a scan
# path short, so the ECO repairs setup to 0.1 ns and hold to 0.05 ns.
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# LANE CLOCKS
# Mean clock arrival at the chip's own clk_core registers, as the own check clock-tree counts it
proc clock_register_mean {} {
    set other [dict create]
    foreach clock {clk_sample clk_ring clk_half} {
        foreach register [all_registers -clock $clock -edge_triggered] { dict set other [get_full_name $register] 1 }
    }
    set sum 0.0
    set count 0
    foreach register [all_registers -rise_clock clk_core -edge_triggered] {
        if {[dict exists $other [get_full_name $register]]} continue
        set pin [get_pins -quiet [get_full_name $register]/CLK]
        if {![llength $pin]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The tree built at the clock-tree stage hangs the lanes on its root net, and once routed and
# extracted the chip's registers clock later than planned: at the slow corner each lane's
# registers (clock pin plus the view's insertion) come 0.31 to 0.34 ns before the chip
# registers' mean on the routed database with nominal parasitics, and 0.40 ns with the slow
# corner's, outside the 0.25 ns that the port budgets allow, while at the fast corner they lie
# within 0.1 ns. Each lane early by more than the tolerance gets sg13g2_buf_2 buffers in series
# at its clock pin, one at a time, until it lies within it or has three.
proc balance_lane_clocks {tolerance} {
    set view_file [dict get $::lane_view lib slow]
    set file [open $view_file]
    set view [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);} $view all rise fall]} {
        error "no max_clock_tree_path arc in $view_file"
    }
    set insertion [expr {($rise + $fall) / 2}]
    set mean [clock_register_mean]
    set index 0
    foreach lane [instances_of rrx_lane] {
        set name [$lane getName]
        set pin [get_pins $name/clk]
        set arrival [get_property $pin arrival_max_rise]
        set offset [expr {$arrival + $insertion - $mean}]
        puts [format "LANE CLOCK %s: %.3f ns from the chip registers' mean of %.3f ns before balancing" $name $offset $mean]
        lassign [[$lane findITerm clk] getAvgXY] found x y
        set box [$lane getBBox]
        # just outside the lane's edge nearest to its clock pin
        set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
        set gap [dbu 6.0]
        switch $side {
            0 { set x [expr {[$box xMin] - $gap}] }
            1 { set x [expr {[$box xMax] + $gap}] }
            2 { set y [expr {[$box yMin] - $gap}] }
            3 { set y [expr {[$box yMax] + $gap}] }
        }
        for {set count 0} {$offset < -$tolerance && $count < 3} {incr count} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
                -location [list [microns $x] [microns $y]] -buffer_name lane_clock_buffer_$index -net_name lane_clock_$index
            incr index
            # insert_buffer appends a number to the names, so the buffer is found as the pin's driver
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set buffer [get_full_name [get_cells -of_objects $driver]]
            set added [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
            set offset [expr {$offset + $added}]
            puts [format "LANE CLOCK %s: %s adds %.3f ns, %.3f ns from the mean" $name $buffer $added $offset]
        }
    }
    return $index
}

# LONG NETS
# Nets that the router took around the lanes and banks are up to three times their Steiner
# length (u_core.registers.data_low[8]: 3,398 um routed against a half-perimeter of 1,051 um
# in release_1_0, 681 fF of wire on an sg13g2_sdfrbpq_1), so electrical repair, which
# estimates each net it visits on its Steiner tree, finds them within limits and leaves them.
# The nets over their slew or capacitance limit on the extracted wires (apart from the output
# pads' board pins) are therefore listed before any repair replaces their parasitics: taken
# after repair_design, the list held 5 of the 11 nets that the slow corner still found over
# after the ECO. They are buffered again with a maximum wire length, every other net held.
proc over_limit_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        # the pad ring's instances are named pad_SIDE_NN_PORT
        if {[string match pad_* $pin]} continue
        set pins [get_pins -quiet $pin]
        if {![llength $pins]} continue
        set net [get_nets -quiet -of_objects $pins]
        if {![llength $net]} continue
        dict set nets [get_full_name $net] 1
    }
    return [dict keys $nets]
}

proc repair_long_nets {names length} {
    puts "LONG NETS [llength $names] nets over their slew or capacitance limit on the extracted wires"
    if {![llength $names]} return
    set listed [dict create]
    foreach name $names { dict set listed $name 1 }
    set held {}
    foreach net [get_nets *] {
        if {![dict exists $listed [get_full_name $net]]} { lappend held $net }
    }
    set_dont_touch $held
    unset_case_analysis [get_ports scan_mode]
    repair_design -max_wire_length $length -slew_margin 10 -cap_margin 10 -max_utilization $::max_utilization
    set_case_analysis 0 [get_ports scan_mode]
    unset_dont_touch $held
}

# DRIVER BUFFERS
# The ECO's electrical round buffers a net over its slew or capacitance limit with a maximum
# wire length, on its Steiner tree. Where the router has taken such a net far around, that
# can leave the net's driver with the long wire: in the clean build of commit 6cbb2f2,
# _08074_ (sg13g2_o21ai_1) drove 0.483 pF to its one load, the buffer wire5092, with a 7.18 ns
# slew, and u_core.registers.data_low[7] missed setup by 2.000 ns through it. Before the
# setup repair, each net that is still over a limit on the extracted wires (the output pads'
# board pins aside) gets an sg13g2_buf_8 at its driver's cell (insert_buffer), which then
# drives only that buffer, and the buffer takes the net's loads and its long wire.
# insert_buffer appends a number to the name that it is given, so a new buffer is found as the
# driver of a load pin (INSTANCE/PIN) that it took over
proc pin_driver {name} {
    set iterm [[block] findITerm $name]
    if {$iterm eq "NULL"} { error "pin $name not found" }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [[$other getInst] getName] }
    }
    error "no driver on the net of $name"
}

proc buffer_drivers {names} {
    set count 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach name $names {
        # the timer names a net without the escapes of the database's names
        set net [[block] findNet $name]
        if {$net eq "NULL"} { set net [[block] findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "net $name not found in the database" }
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            puts "DRIVER BUFFER none on $name: not a signal net"
            continue
        }
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
                set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]] || !$loads} {
            puts "DRIVER BUFFER none on $name: no cell driver, a port or no load"
            continue
        }
        set sta_net [sta::find_net $name]
        if {$sta_net eq "" || $sta_net eq "NULL"} {
            puts "DRIVER BUFFER none on $name: the timer does not find the net"
            continue
        }
        set index [incr ::driver_buffers]
        incr count
        # A macro's origin can lie 750 um from its pin, and a buffer there left the SRAM's
        # read data pin with the long wire (125 fF against its 64 fF), so it goes to the pin.
        if {[[[$driver getInst] getMaster] isBlock]} {
            lassign [$driver getAvgXY] found x y
        } else {
            lassign [[$driver getInst] getLocation] x y
        }
        # the resizer's own command, so that its parasitics stay consistent (an odb edit
        # ahead of repair_timing stopped it with EST-0104)
        insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name driverbuf_${::session_tag}_$index -net_name driverbuf_${::session_tag}_${index}_net
        puts "DRIVER BUFFER [pin_driver $load] after [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) on $name, $loads loads"
    }
    return $count
}

# FANOUT SPLITS
# The nets over their fanout limit, as {net limit} pairs, the pads' pins aside
proc fanout_nets {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach {line pin limit fanout} [regexp -all -inline -line {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+(?:-[0-9]+\s+)?\(VIOLATED\)} $text] {
        if {[string match pad_* $pin]} continue
        set pins [get_pins -quiet $pin]
        if {![llength $pins]} { error "fanout report pin $pin not found" }
        set net [get_nets -quiet -of_objects $pins]
        if {![llength $net]} continue
        dict set nets [get_full_name $net] $limit
    }
    if {[string match *VIOLATED* $text] && ![dict size $nets] && ![regexp -line {^pad_\S+\s+[0-9]+\s+[0-9]+} $text]} {
        error "fanout report not read: $text"
    }
    return $nets
}

proc split_fanout_nets {nets} {
    set count 0
    dict for {name limit} $nets {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            puts "FANOUT SPLIT none on $name: not a signal net"
            continue
        }
        set driver NULL
        set gates {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes $iterm
            } else {
                lappend gates $iterm
            }
        }
        set loads [expr {[llength $gates] + [llength $diodes]}]
        if {$driver eq "NULL" || ![llength $gates]} {
            puts "FANOUT SPLIT none on $name: no cell driver or no gate load"
            continue
        }
        if {[llength $gates] <= $limit} {
            puts "FANOUT SPLIT none on $name: [llength $gates] gates and [llength $diodes] diodes, within the limit without its diodes"
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        # groups: each gate with the diodes nearest to it
        set groups [dict create]
        foreach gate $gates { dict set groups [$gate getId] [list $gate] }
        foreach diode $diodes {
            lassign [$diode getAvgXY] found x y
            set best ""
            set best_distance 0
            foreach gate $gates {
                lassign [$gate getAvgXY] found gx gy
                set distance [expr {abs($gx - $x) + abs($gy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $gate
                    set best_distance $distance
                }
            }
            dict lappend groups [$best getId] $diode
        }
        set order {}
        dict for {id members} $groups {
            lassign [[lindex $members 0] getAvgXY] found gx gy
            lappend order [list [expr {abs($gx - $dx) + abs($gy - $dy)}] $members]
        }
        # the farthest groups move until the driver keeps at most limit loads, the buffer one
        set moved {}
        set kept $loads
        foreach entry [lsort -real -decreasing -index 0 $order] {
            if {$kept + 1 <= $limit} break
            foreach member [lindex $entry 1] { lappend moved $member }
            set kept [expr {$loads - [llength $moved]}]
        }
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach iterm $moved {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set x [microns [expr {$sum_x / [llength $moved]}]]
        set y [microns [expr {$sum_y / [llength $moved]}]]
        set index [incr ::fanout_buffers]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
            -buffer_name fanoutbuf_${::session_tag}_$index -net_name fanoutbuf_${::session_tag}_${index}_net
        set first [lindex $moved 0]
        puts [format "FANOUT SPLIT %s on %s: %d of its %d loads, at (%.1f, %.1f) um" \
            [pin_driver [[$first getInst] getName]/[[$first getMTerm] getName]] $name [llength $moved] $loads $x $y]
        incr count
    }
    return $count
}

# ANTENNA DIODES
# The pins of a check_antennas report that break a rule, as {net pin} pairs. The report lists
# every gate pin of a net that it finds over, and marks the layers over the ratio (VIOLATED)
# under each pin that breaks it: in brno_rrx_signoff_7, 60 of the 184 pins listed for 55 nets.
proc violating_pins {text} {
    set pins {}
    set net ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
            continue
        }
        if {[regexp {^  Pin:\s+(\S+) \(} $line -> pin]} {
            if {$net eq ""} { error "pin $pin before any net in the antenna report" }
            continue
        }
        if {$pin ne "" && [string match *(VIOLATED)* $line]} {
            lappend pins [list $net $pin]
            set pin ""
        }
    }
    return $pins
}

# one diode at each violating pin
proc place_pin_diodes {report} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set file [open $report]
    set text [read $file]
    close $file
    set placed 0
    foreach pair [violating_pins $text] {
        lassign $pair name pin
        if {![regexp {^(\S+)/([^/]+)$} $pin -> inst_name pin_name]} { error "pin $pin of $report not read" }
        set gate [[block] findInst $inst_name]
        if {$gate eq "NULL"} { error "cell $inst_name of $report not found" }
        # The reported net while it still reaches the gate (a pin swap of this round's repair
        # may have moved it to another pin of the cell), else the pin's net now (a buffer of
        # this round may have taken the pin from the reported net)
        set net [[block] findNet $name]
        set reaches 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $gate} { set reaches 1 }
            }
        }
        if {!$reaches} {
            set iterm [$gate findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "pin $pin of $report not connected" }
            set net [$iterm getNet]
            puts "ANTENNA $pin is on [$net getName] now, not on $name"
        }
        set diode [odb::dbInst_create [block] $master ANTENNA_SETUP_${::round}_[incr placed]]
        $diode setLocation {*}[$gate getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        puts "ANTENNA diode [$diode getName] at $pin on [$net getName]"
    }
    return $placed
}

# HOLD LEFT BY REPAIR
# repair_timing -hold leaves a few endpoints short (RSZ-0064): an output port whose pad input
# needs the delay (ring_dout at the fast corner: -0.086 ns in release_1_0, -0.093 ns after the
# ECO's hold rounds) and a scan path between two context ports' request registers (-0.069 ns in
# release_1_0, -0.107 ns in the trial of commit c44bc68). Each endpoint that still misses the
# margin gets sg13g2_dlygate4sd1_1 cells in series at the pin, or for an output port at its
# pad's input, one a pass, over up to three passes and 30 cells at most.
proc mend_hold {margin} {
    set count 0
    for {set pass 0} {$pass < 3 && $count < 30} {incr pass} {
        set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1]
        if {![llength $paths]} break
        foreach path $paths {
            if {$count >= 30} break
            set slack [get_property $path slack]
            # scan_en and scan_in are free in the flow's func constraints and held low in
            # sign-off's, so their paths are left to the shift round
            if {[string match scan_* [get_full_name [get_property $path startpoint]]]} continue
            set endpoint [get_property $path endpoint]
            set name [get_full_name $endpoint]
            if {[llength [get_ports -quiet $name]]} {
                set pad_pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
                if {![llength $pad_pins]} continue
                set pin [lindex [get_pins -of_objects [get_cells -of_objects $pad_pins] -filter "direction == input"] 0]
            } else {
                set pin $endpoint
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
                -location [list [microns $x] [microns $y]] -buffer_name hold_mend_$count -net_name hold_mend_$count
            incr count
            puts [format "HOLD MEND %s: %.3f ns, a delay cell at %s" $name $slack [get_full_name $pin]]
        }
    }
    return $count
}

# REPORTS
# Slack and electrical violators at each corner, one line each in the log
proc report_eco {name} {
    set file $::build/reports/$name.rpt
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    foreach corner $::eco_corners {
        set scene [sta::find_scene $corner]
        set counts {}
        foreach check {max_slew max_capacitance max_fanout} {
            sta::redirect_string_begin
            report_check_types -scenes $corner -$check -violators
            set text [sta::redirect_string_end]
            set output [open $file a]
            puts $output "$corner $check\n$text"
            close $output
            lappend counts [regexp -all {VIOLATED} $text]
        }
        puts [format "ECO %s %s setup %.3f tns %.3f hold %.3f slew %d cap %d fanout %d" $name $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] {*}$counts]
    }
}

# REPAIR ROUND
# Master of every instance and the pins of every net, to find what repair changed
proc eco_snapshot {} {
    set masters [dict create]
    foreach inst [[block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    set pins [dict create]
    foreach net [[block] getNets] {
        set names {}
        foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return [list $masters $pins]
}

# Only new and resized cells are legalized, every other cell is locked meanwhile. Their nets
# and every net whose pins changed lose their wires and are routed again.
proc eco_route {before} {
    lassign $before masters pins
    set changed [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    set nets [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort $names]} { dict set nets $name $net }
    }
    dict for {name inst} $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    if {![dict size $changed] && ![dict size $nets]} {
        puts "ECO 0 new or resized cells, 0 nets to route again"
        global_route -end_incremental -allow_congestion
        return 0
    }
    # Every net with a non-default rule (the clock tree's trunks) loses its wires too and is
    # routed afresh. The router, started on a database that holds such a net's wires, rewrote
    # the trunks near the changed cells, and those came back open at their pins: the release
    # run's sign-off found 32 open clock nets after the func round, and the next round's
    # router stopped on 24 of them (DRT-0206, pin not visited), though the func round's own
    # check had passed. The route stage, which starts without wires, writes them clean.
    set trunks 0
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        incr trunks
    }
    puts "ECO [dict size $changed] new or resized cells, [dict size $nets] nets to route again, $trunks of them nets with a non-default rule"

    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::build/reports/congestion_eco.rpt -allow_congestion
    route_changed
    return [dict size $changed]
}

# The router can stop on a pin without an access point (DRT-1231) on a net that repair never
# touched. That net loses its wires too and the router runs again. Each round's router runs
# until it ends on its own: the route stage now leaves no violation (brno_rrx_route_10), so
# the passes work only where this round changed something.
proc route_changed {} {
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1} message]} break
        if {$attempt == 3 || ![string match *DRT-1231* $message]} { error $message }
        set log [open $::build/$::session.log]
        set text [read $log]
        close $log
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set iterm [[block] findITerm $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
}

# The number of cells that are new or resized and of nets whose pins changed since an
# eco_snapshot, as the ECO's routing procedure finds them
proc snapshot_changes {before} {
    lassign $before masters pins
    lassign [eco_snapshot] now_masters now_pins
    set count 0
    dict for {name master} $now_masters {
        if {![dict exists $masters $name] || [dict get $masters $name] ne $master} { incr count }
    }
    dict for {name names} $now_pins {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $names} { incr count }
    }
    return $count
}

# SETUP REPAIR ON STEINER TREES
# On a routed database repair_timing sets the parasitics source to detailed routing, and its
# buffering then builds each net's tree from the net's global route. On out_valid's pad net that
# route reaches one of its two loads, and the repair stops (RSZ-0074, brno_rrx_signoff_4); holding
# the pad nets did not avoid it. Here the source stays at placement: nets that repair changes are
# estimated on Steiner trees, every other net keeps its extracted parasitics, and the setup part
# of repair_timing is called as repair_timing calls it in OpenROAD 26Q2, with the options
# -setup_margin, -max_utilization and -skip_buffer_removal and every other at its default.
proc repair_setup_steiner {} {
    rsz::set_max_utilization [expr {$::max_utilization / 100.0}]
    est::set_parasitics_src placement
    est::check_parasitics
    # margin, repair_tns 100%, max_passes, max_iterations, max_repairs_per_pass,
    # match_cell_footprint, verbose, sequence, phases, skip_pin_swap, skip_gate_cloning,
    # skip_size_down, skip_buffering, skip_buffer_removal, skip_last_gasp, skip_vt_swap,
    # skip_crit_vt_swap
    rsz::repair_setup [sta::time_ui_sta $::eco_setup_margin] 1.0 10000 -1 1 0 0 {} {} 0 0 0 0 1 0 0 0
}

# AFTER-REPORTS
# Slack and electrical violators of a stage's database in every mode and corner, one session
# each, on the parasitics extracted from it; the func session at slow also counts the antenna
# violations and writes the stage report.
proc report_after {stage} {
    extract $stage
    foreach {mode sdc} [list func $::chip_sdc shift constraints/brno_rrx_shift.sdc] {
        foreach corner {slow fast} {
            run_session ${stage}_${mode}_${corner}_after [list sdc $sdc mode $mode eco_corners $corner stage $stage] {
                load_stage $stage $sdc $eco_corners
                set_propagated_clock [all_clocks]
                read_parasitics $stage
                report_eco ${stage}_${mode}_${eco_corners}_after
                if {$mode eq "func" && $eco_corners eq "slow"} {
                    puts "ANTENNA [check_antennas -report_file $build/reports/antenna_$stage.rpt] nets over the ratio after $stage"
                    report_stage $stage
                }
            }
        }
    }
}
