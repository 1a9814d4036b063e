source flow/brno_rrx/chip.tcl

# SETUP ROUND ON THE ECO'S DATABASE
# The ECO's setup repair runs in its func round, on Steiner estimates for the nets that it
# changes, and its later rounds route those nets again. In brno_rrx_signoff_6 the func round met
# the lanes' reset paths at +0.102 ns, and after the later rounds sign-off found -0.068 ns at
# lane 1's rst_n (each lane's reset through its synchronizer's bypass multiplexer, driving 445
# and 498 fF). This stage repairs setup once more at slow, on the parasitics extracted from the
# ECO's last routing, routes what it changes and reports every mode and corner. It runs apart
# from the ECO so that a rebuild does not repeat the ECO's 45 minutes.
#
# The ECO's procedures and settings are read from its script: every top-level proc and set
# command of flow/brno_rrx/6_eco.tcl is evaluated here, and nothing else of it runs.
set file [open flow/brno_rrx/6_eco.tcl]
set text [read $file]
close $file
set command ""
set procedures 0
foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^(proc|set) } $command]} {
            eval $command
            if {[string match proc* $command]} { incr procedures }
        }
        set command ""
    }
}
foreach needed {run_session extract read_parasitics report_eco eco_snapshot eco_route repair_setup_steiner
        over_limit_nets report_after} {
    if {[info procs $needed] eq ""} { error "procedure $needed not found in flow/brno_rrx/6_eco.tcl" }
}
puts "SETUP ROUND $procedures procedures read from the ECO's script"

# DRIVER BUFFERS
# The ECO's electrical round buffers a net over its slew or capacitance limit with a maximum
# wire length, on its Steiner tree. Where the router has taken such a net far around, that
# can leave the net's driver with the long wire: in the clean build of commit 6cbb2f2,
# _08074_ (sg13g2_o21ai_1) drove 0.483 pF to its one load, the buffer wire5092, with a 7.18 ns
# slew, and u_core.registers.data_low[7] missed setup by 2.000 ns through it. Before the
# setup repair, each net that is still over a limit on the extracted wires (the output pads'
# board pins aside) gets an sg13g2_buf_8 at its driver's cell (insert_buffer), which then
# drives only that buffer, and the buffer takes the net's loads and its long wire.
#
# CLOCK LEAVES
# The clock tree stage hangs a leaf buffer at a branch point of its tree, and a leaf whose
# registers lie on the far side of an SRAM from that point is routed around the macro: in the
# clean build of commit 8234060, clkbuf_3_6__f_u_core.lanes\[1\].frame_unit.shift_clk sat at
# (1434, 673) um, above lane 1's frame buffer SRAM (y 450 to 641 um), and its four registers
# (shift[12], [17], [23], [24]) at y 389 to 427 um below it. Its routed wire held 0.164 pF and
# gave those clock pins 0.154 ns of slew at typical on the route stage's extraction, over the
# 0.150 ns that sign-off allows there (152.87 ps in brno_rrx_signoff_7), where the estimate at
# placement, which does not see the macro, was under the tree stage's own 0.12 ns. Here every
# register clock pin is timed at typical (nominal parasitics, as sign-off's typical corner) on
# the ECO's extraction, and the buffer that drives a pin over clock_leaf_slew is moved to the
# centre of its loads, if that is more than clock_leaf_move um away. The setup round below
# moves it; the ECO's routing procedure legalizes it as a changed cell and routes its two nets
# again.
set clock_leaf_slew 0.13
set clock_leaf_move 20.0
extract 6_eco
run_session 6_setup_clock_leaves [list eco_corners typical limit $clock_leaf_slew] {
    load_stage 6_eco $chip_sdc $eco_corners
    set_propagated_clock [all_clocks]
    read_spef -corner typical $build/6_eco.spef
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $limit} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            puts [format "CLOCK LEAF %s at %.3f ns on %s: not driven by a buffer, left" [get_full_name $pin] $slew [$net getName]]
            continue
        }
        puts [format "CLOCK LEAF %s at %.3f ns on %s from %s" [get_full_name $pin] $slew [$net getName] [$driver getName]]
        if {[lsearch -exact $drivers [$driver getName]] < 0} { lappend drivers [$driver getName] }
    }
    set file [open $build/6_setup_clock_leaves.list w]
    foreach name $drivers { puts $file $name }
    close $file
}
set file [open $build/6_setup_clock_leaves.list]
set clock_leaves [split [string trim [read $file]] \n]
close $file
run_session 6_setup_round [list eco_corners slow clock_leaves $clock_leaves min_move $clock_leaf_move] {
    # each listed buffer to the centre of its loads' pins, if farther than min_move um
    proc move_clock_leaves {names min_move} {
        set moved {}
        foreach name $names {
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} { error "clock leaf buffer $name not found" }
            set net [[$inst findITerm X] getNet]
            set sum_x 0.0
            set sum_y 0.0
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                if {!$found} { error "no position for a load pin of $name" }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr loads
            }
            set box [$inst getBBox]
            set x [expr {$sum_x / $loads - [$box getDX] / 2}]
            set y [expr {$sum_y / $loads - [$box getDY] / 2}]
            lassign [$inst getLocation] old_x old_y
            set distance [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
            if {$distance <= $min_move} {
                puts [format "CLOCK LEAF %s not moved: %.1f um from the centre of its %d loads" $name $distance $loads]
                continue
            }
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            puts [format "CLOCK LEAF %s moved %.1f um, from (%.1f, %.1f) to the centre of its %d loads (%.1f, %.1f) um" \
                $name $distance [microns $old_x] [microns $old_y] $loads [microns $x] [microns $y]]
            lappend moved $name
        }
        return $moved
    }
    proc buffer_drivers {names} {
        set count 0
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        foreach name $names {
            set net [[block] findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set driver NULL
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
            }
            if {$driver eq "NULL" || [llength [$net getBTerms]] || !$loads} {
                puts "DRIVER BUFFER none on $name: no cell driver, a port or no load"
                continue
            }
            set sta_net [get_nets -quiet $name]
            if {![llength $sta_net]} {
                puts "DRIVER BUFFER none on $name: the timer does not find the net"
                continue
            }
            incr count
            lassign [[$driver getInst] getLocation] x y
            # the resizer's own command, so that its parasitics stay consistent (an odb edit
            # ahead of repair_timing stopped it with EST-0104)
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name driverbuf_$count -net_name driverbuf_${count}_net
            puts "DRIVER BUFFER driverbuf_$count after [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) on $name, $loads loads"
        }
        return $count
    }
    load_stage 6_eco $chip_sdc $eco_corners
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
    estimate_parasitics -placement
    read_parasitics 6_eco
    report_eco 6_setup_start
    global_route -start_incremental -allow_congestion
    set before [eco_snapshot]
    set long_nets [over_limit_nets]
    puts "DRIVER BUFFER [llength $long_nets] nets over their slew or capacitance limit on the extracted wires"
    puts "DRIVER BUFFER [buffer_drivers $long_nets] buffers placed"
    # a moved buffer counts as a changed cell for the routing procedure
    lassign $before masters pins
    foreach name [move_clock_leaves $clock_leaves $min_move] { dict set masters $name moved }
    set before [list $masters $pins]
    repair_setup_steiner
    eco_route $before
    save_stage 6_setup
}

# ANTENNA ROUNDS
# Antennas are repaired here, on the database that the ECO's rounds and the setup round leave,
# since those rounds route again the nets that they change without a check: in
# brno_rrx_signoff_6, 31 nets were over the ratio at sign-off, 17 of them nets of buffers that
# the ECO had added after its own antenna repair. Each round checks the routed database and
# puts one sg13g2_antennanp at each gate pin that check_antennas marks as over, at the pin's cell,
# legalized with the other new cells by the ECO's routing procedure, which routes the changed
# nets again. A round that places no diode ends the loop, and a round whose session stops is
# dropped, so that the database of the round before stands.
#
# repair_antennas is not used. On brno_rrx_signoff_6's ECO database it took the nets over from
# 31 to 3, and on the database that it saved it stopped with a segmentation fault (in
# RepairAntennas::setDiodeLoc) every time, with -diode_only too, while -jumper_only changed
# nothing (brno_rrx_antenna_1). In the ECO's func round of a clean build of commit 6d70044 it
# stopped the stage with GRT-0183.
#
# A clock trunk (a net with the tree's non-default rule) gets its diodes too. The ECO's routing
# procedure takes the wires off every trunk and routes them afresh in each round anyway, so a
# diode adds only a pin to that routing. Trunks had been left without diodes since the first
# release build, where repair_antennas put diodes on three trunks and routed them again itself,
# one came back with twice its capacitance and 0.6 ns more delay to its branch, and shift hold
# fell to -0.544 ns on 229 endpoints. Without them, brno_rrx_signoff_7 ended with two trunks
# over the ratio (clknet_3_1_0_core_clk_core_regs, 451.60 on Metal2, and
# clknet_4_4_0_core_clk_core_regs, 254.02 on Metal3), since each round routes every trunk again.
for {set round 1} {$round <= 3} {incr round} {
    set stopped [catch {run_session 6_setup_antenna_$round [list eco_corners slow round $round] {
        # The pins of a check_antennas report that break a rule, as {net pin} pairs. The report
        # lists every gate pin of a net that it finds over, and marks the layers over the ratio
        # (VIOLATED) under each pin that breaks it: in brno_rrx_signoff_7, 60 of the 184 pins
        # listed for 55 nets.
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
                set net [[block] findNet $name]
                if {$net eq "NULL"} { error "net $name of $report not found" }
                if {![regexp {^(\S+)/([^/]+)$} $pin -> inst_name pin_name]} { error "pin $pin of $report not read" }
                set gate [[block] findInst $inst_name]
                if {$gate eq "NULL"} { error "cell $inst_name of $report not found" }
                set diode [odb::dbInst_create [block] $master ANTENNA_SETUP_${::round}_[incr placed]]
                $diode setLocation {*}[$gate getLocation]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                puts "ANTENNA diode [$diode getName] at $pin on $name"
            }
            return $placed
        }
        load_stage 6_setup $chip_sdc $eco_corners
        set_propagated_clock [all_clocks]
        set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
        estimate_parasitics -placement
        set over [check_antennas -report_file $build/reports/antenna_setup_round.rpt]
        puts "ANTENNA $over nets over the ratio before round $round"
        global_route -start_incremental -allow_congestion
        set before [eco_snapshot]
        set added [place_pin_diodes $build/reports/antenna_setup_round.rpt]
        puts "ANTENNA $added diodes placed"
        set file [open $build/6_setup_antenna.count w]
        puts $file $added
        close $file
        eco_route $before
        if {$added > 0} { save_stage 6_setup }
    }} message]
    if {$stopped} {
        puts "ANTENNA round $round dropped, its session stopped: $message"
        break
    }
    set file [open $build/6_setup_antenna.count]
    set added [string trim [read $file]]
    close $file
    if {$added == 0} break
}

# AFTER
report_after 6_setup
