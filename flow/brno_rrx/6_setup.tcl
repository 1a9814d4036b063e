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
        remove_clock_diodes report_after} {
    if {[info procs $needed] eq ""} { error "procedure $needed not found in flow/brno_rrx/6_eco.tcl" }
}
puts "SETUP ROUND $procedures procedures read from the ECO's script"

extract 6_eco
run_session 6_setup_round {eco_corners slow} {
    load_stage 6_eco $chip_sdc $eco_corners
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
    estimate_parasitics -placement
    read_parasitics 6_eco
    report_eco 6_setup_start
    global_route -start_incremental -allow_congestion
    set before [eco_snapshot]
    repair_setup_steiner
    eco_route $before
    save_stage 6_setup
}

# ANTENNA ROUNDS
# Only the ECO's func round repairs antennas, and its later rounds (shift hold, func hold, long
# nets) and the setup round route again the nets that they change without a check: in
# brno_rrx_signoff_6, 31 nets were over the ratio after the ECO (44 before its func round),
# 17 of them nets of buffers that the ECO had added. Up to two rounds here put diodes on the
# nets over the ratio on the routed database, diodes on clock trunks taken out as in the ECO,
# and route the changed nets again; a round that keeps no diode ends the loop. Diodes add only their junction's capacitance, and the after-reports
# below give the slack that results. On that build's database the first round left 3 of the 31
# nets over (one of them a clock net whose diode had been taken out), and on the database that
# it saved repair_antennas stopped with a segmentation fault (in RepairAntennas::setDiodeLoc)
# every time, with -diode_only too, while -jumper_only changed nothing. The second round
# therefore places the diodes itself: one sg13g2_antennanp at each pin that the check lists,
# put at the pin's cell and legalized with the other new cells. A round whose session stops
# is dropped, and the database of the round before stands.
for {set round 1} {$round <= 2} {incr round} {
    set stopped [catch {run_session 6_setup_antenna_$round [list eco_corners slow round $round] {
        # one diode at each pin in a check_antennas report whose net carries no non-default rule
        proc place_pin_diodes {report} {
            set master [[ord::get_db] findMaster sg13g2_antennanp]
            set file [open $report]
            set text [read $file]
            close $file
            set placed 0
            set net NULL
            foreach line [split $text \n] {
                if {[regexp {^Net: (\S+)} $line -> name]} {
                    set net [[block] findNet $name]
                    if {$net eq "NULL"} { error "net $name of $report not found" }
                    continue
                }
                if {![regexp {^  Pin:\s+(\S+)/(\S+) \(} $line -> inst_name pin_name]} continue
                if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
                set gate [[block] findInst $inst_name]
                if {$gate eq "NULL"} { error "cell $inst_name of $report not found" }
                set diode [odb::dbInst_create [block] $master ANTENNA_SETUP_[incr placed]]
                $diode setLocation {*}[$gate getLocation]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                puts "ANTENNA diode [$diode getName] at $inst_name/$pin_name on [$net getName]"
            }
            if {$placed == 0 && [regexp {Net: } $text]} { puts "ANTENNA no diode placed: every net left has a non-default rule" }
            return $placed
        }
        load_stage 6_setup $chip_sdc $eco_corners
        set_propagated_clock [all_clocks]
        set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
        estimate_parasitics -placement
        set over [check_antennas -report_file $build/reports/antenna_setup_round.rpt]
        puts "ANTENNA $over nets over the ratio before this round"
        global_route -start_incremental -allow_congestion
        set before [eco_snapshot]
        if {$round == 1} {
            repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        } else {
            place_pin_diodes $build/reports/antenna_setup_round.rpt
        }
        set clock_diodes [remove_clock_diodes $before]
        set added [expr {[llength [[block] getInsts]] - [dict size [lindex $before 0]]}]
        puts "ANTENNA $added diodes kept"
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
