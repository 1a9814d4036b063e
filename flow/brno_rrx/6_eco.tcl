source flow/brno_rrx/chip.tcl

# SESSIONS
# Extraction drops the router's patches from the database in memory, and func and shift
# cannot share one session (func's clk_half leaks into shift's paths there), so extraction
# and each mode run in an openroad session of their own. A session gets the procedures
# below and the values it is given.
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

# PARASITICS
# The platform's rules give one set of nominal parasitics. The corners scale its capacitance
# as sign-off's do (its timing help: slow with maximum RC, fast with minimum, about 11% from
# nominal; its slow and fast SPEF files of release_1_0 carry *C_UNIT 1.12 PF and 0.88 PF over
# the same values). With the nominal file read at both corners, the ECO saw lane 0's reset
# release at -0.036 ns, where sign-off measured -0.625 ns, and repaired nothing there.
set rc_corner_scale {slow 1.12 fast 0.88}

# Margins of the ECO's repairs. The routing of a round and the rounds after it moved slack by a
# few tens of picoseconds: a lane frame unit's path repaired to +0.038 ns in the func round read
# -0.038 ns after the hold rounds, and fast hold repaired at 0.03 ns left ring_dout and a scan
# path short, so the ECO repairs setup to 0.1 ns and hold to 0.05 ns.
set eco_setup_margin 0.1
set eco_hold_margin 0.05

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

# HOLD LEFT BY REPAIR
# repair_timing -hold leaves a few endpoints short (RSZ-0064): an output port whose pad input
# needs the delay (ring_dout at the fast corner: -0.086 ns in release_1_0, -0.093 ns after this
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

# BEFORE
extract 6_route
# Every session loads one corner, as sign-off times one corner at a time. With both corners in
# one session a divided clock's latency mixed them: the ECO read func setup -0.522 ns and fast
# hold -0.916 ns at the output port registers that clk_half launches, which sign-off passes, and
# its setup and hold repair stopped on those endpoints while lane 0's reset release (-0.625 ns)
# and a scan hold (-0.069 ns, fast) went to sign-off unrepaired (release_1_0).
foreach {mode sdc} [list func $chip_sdc shift constraints/brno_rrx_shift.sdc] {
    foreach corner {slow fast} {
        run_session 6_eco_${mode}_${corner}_before [list sdc $sdc mode $mode eco_corners $corner] {
            load_stage 6_route $sdc $eco_corners
            set_propagated_clock [all_clocks]
            read_parasitics 6_route
            report_eco 6_eco_${mode}_${eco_corners}_before
        }
    }
}

# FUNC REPAIR
# Every net first gets a Steiner estimate, which the extracted parasitics then replace, so that
# the source is placement and a net that repair makes or changes has parasitics at once.
# Electrical, setup and hold repair at the slow corner; hold is repaired at the fast corner in
# the later rounds.
run_session 6_eco_func {eco_corners slow} {
    load_stage 6_route $chip_sdc $eco_corners
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
    estimate_parasitics -placement
    read_parasitics 6_route
    report_eco 6_eco_func_start
    # The global router's updates during repair may meet congested edges, where the shift
    # round's hold repair once stopped (GRT-0232). The detailed router has the last word.
    global_route -start_incremental -allow_congestion
    set before [eco_snapshot]
    # Electrical repair on the extracted wires. Without the Steiner estimates its new nets had
    # no parasitics (EST-0027), so it put sg13g2_buf_1 fanout buffers on long wires, one of
    # which drove 516 fF with a 3.2 ns slew (brno_rrx_eco_1); sg13g2_buf_1 is no longer used by
    # the chip's repairs. The margins are smaller than at global route, since these wires are
    # the extracted ones. scan_mode is constant under case analysis, so the case is lifted for
    # this repair alone.
    set long_nets [over_limit_nets]
    # With the status registers on branches of their own (clock-tree stage), the lanes came
    # 0.202 to 0.211 ns early at slow on the routed database, and an sg13g2_buf_2 at each clock
    # pin added 0.381 to 0.428 ns, which would leave them 0.173 to 0.218 ns late at slow, and
    # later still at fast, where the lanes come about 0.09 ns later against the chip registers
    # than at slow (release_1_1). A lane is therefore buffered only when it is more than the
    # 0.25 ns of the port budgets early.
    puts "LANE CLOCK [balance_lane_clocks 0.25] buffers at the lanes' clock pins"
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_utilization
    set_case_analysis 0 [get_ports scan_mode]
    repair_long_nets $long_nets 300
    # Buffer removal stopped with a segmentation fault (in stitchTrees, from UnbufferMove), so
    # buffers are not removed here.
    repair_setup_steiner
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

    # Antennas are repaired after the setup round (6_setup), on the database that the last
    # routing leaves. repair_antennas here, in a clean build of commit 6d70044, stopped the stage with
    # GRT-0183 (heap underflow during 3D maze routing, on a net that this round's repair had
    # made), after disabling the rules of two clock trunks to reduce congestion.
    puts "ANTENNA [check_antennas -report_file $build/reports/antenna_eco_before.rpt] nets over the ratio before the ECO"
    eco_route $before
    save_stage 6_eco
}

# SHIFT HOLD
extract 6_eco
run_session 6_eco_shift {eco_corners fast} {
    load_stage 6_eco constraints/brno_rrx_shift.sdc $eco_corners
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
    read_parasitics 6_eco
    global_route -start_incremental -allow_congestion
    set before [eco_snapshot]
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    # The router stopped in its post-processing in this round (DRT-0206, checkConnectivity), and
    # when called again it left 32 spacing violations beside the clock trunks. The check round
    # stopped the same way on clk_sample's trunk net. A round whose routing stops is therefore
    # dropped, and the database of the round before stands.
    if {[catch {eco_route $before} message]} {
        puts "ECO shift round dropped, its routing stopped: $message"
    } else {
        save_stage 6_eco
    }
}

# FUNC CHECK
# Shift's hold buffers sit on scan paths, which func also times because scan_en is free there,
# so func hold is repaired again and func setup is reported. Setup repair on a database that
# an earlier round changed stopped on a net's old global route (RSZ-0074), and without the
# incremental router it crashed in the router's callback.
extract 6_eco
run_session 6_eco_check {eco_corners fast} {
    load_stage 6_eco $chip_sdc $eco_corners
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
    read_parasitics 6_eco
    report_eco 6_eco_check
    global_route -start_incremental -allow_congestion
    set before [eco_snapshot]
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    puts "HOLD MEND [mend_hold $eco_hold_margin] delay cells where hold repair left endpoints short"
    if {[catch {eco_route $before} message]} {
        puts "ECO check round dropped, its routing stopped: $message"
    } else {
        save_stage 6_eco
    }
}

# ELECTRICAL CHECK
# The ECO's own rounds route again the nets that they touch, antenna diodes included, and in
# this full database the global router takes some of them far around: after the trial of
# commit c44bc68, u_core.registers.data_low[8], which got a diode (ANTENNA_205), was 3,836 um
# long against a half-perimeter of 1,051 um, with a 5.2 ns slew at its far loads, though it
# had been within its limits on the routed database. A last round at the slow corner buffers
# each net over its slew or capacitance limit on the extracted wires with a maximum wire
# length, and routes them again; it adds no antenna diode.
extract 6_eco
run_session 6_eco_electrical {eco_corners slow} {
    load_stage 6_eco $chip_sdc $eco_corners
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
    estimate_parasitics -placement
    read_parasitics 6_eco
    report_eco 6_eco_electrical
    global_route -start_incremental -allow_congestion
    set before [eco_snapshot]
    repair_long_nets [over_limit_nets] 300
    if {[catch {eco_route $before} message]} {
        puts "ECO electrical round dropped, its routing stopped: $message"
    } else {
        save_stage 6_eco
    }
}

# AFTER
report_after 6_eco
