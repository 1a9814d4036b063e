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
foreach needed {run_session extract read_parasitics report_eco eco_snapshot eco_route repair_setup_steiner} {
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

# AFTER
extract 6_setup
foreach {mode sdc} [list func $chip_sdc shift constraints/brno_rrx_shift.sdc] {
    foreach corner {slow fast} {
        run_session 6_setup_${mode}_${corner}_after [list sdc $sdc mode $mode eco_corners $corner] {
            load_stage 6_setup $sdc $eco_corners
            set_propagated_clock [all_clocks]
            read_parasitics 6_setup
            report_eco 6_setup_${mode}_${eco_corners}_after
            if {$mode eq "func" && $eco_corners eq "slow"} {
                puts "ANTENNA [check_antennas -report_file $build/reports/antenna_setup.rpt] nets over the ratio after the setup round"
                report_stage 6_setup
            }
        }
    }
}
