source flow/brno_rrx/chip.tcl
source flow/brno_rrx/post_route.tcl

# SETUP ROUND ON THE ECO'S DATABASE
# The ECO's setup repair runs in its func round, on Steiner estimates for the nets that it
# changes, and its later rounds route those nets again. In brno_rrx_signoff_6 the func round met
# the lanes' reset paths at +0.102 ns, and after the later rounds sign-off found -0.068 ns at
# lane 1's rst_n (each lane's reset through its synchronizer's bypass multiplexer, driving 445
# and 498 fF). This stage repairs setup once more at slow, on the parasitics extracted from the
# ECO's last routing, routes what it changes and reports every mode and corner. It runs apart
# from the ECO so that a rebuild does not repeat the ECO's 45 minutes.

extract 6_eco

# SETUP ROUND
set body [session_procs {pin_driver buffer_drivers}]
append body {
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
    repair_setup_steiner
    eco_route $before
    save_stage 6_setup
}
run_session 6_setup_round [list eco_corners slow session_tag s driver_buffers 0] $body

# ANTENNA AND ELECTRICAL ROUNDS
# Antennas are repaired here, on the database that the ECO's rounds and the setup round leave,
# since those rounds route again the nets that they change without a check: in
# brno_rrx_signoff_6, 31 nets were over the ratio at sign-off, 17 of them nets of buffers that
# the ECO had added after its own antenna repair. Each round checks the routed database and
# puts one sg13g2_antennanp at each gate pin that check_antennas marks as over, at the pin's cell,
# legalized with the other new cells by the ECO's routing procedure, which routes the changed
# nets again.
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
# fell to -0.544 ns on 229 endpoints. Without them, brno_rrx_signoff_7 and the clean build of
# commit 8234060 ended with the same two trunks over the ratio in every round
# (clknet_3_1_0_core_clk_core_regs at u_core.context_store.lane\[0\].port.read_gate.gate/CLK and
# clknet_4_4_0_core_clk_core_regs at clkbuf_slew_6/A).
#
# A net that gets a diode is routed again with the rest of the spine's wires in place, and the
# router can take it far around: in the clean build of commit 8234060, _00061_ (from the
# sg13g2_mux4_1 _09989_ to u_core.context_store.lane\[0\].port.ctx_rdata\[46\], 640 um apart) went
# from 0.152 to 0.544 pF of wire with its diode, and a slew of 3.68 ns, and net5025 (from the
# buffer fanout5027) reached nine loads with its diode, over the SDC's fanout limit of 8 as the
# flow's timer counts it (sign-off counts no diode as fanout). The same routing moved setup:
# lane 1's frame unit path from shift[6] to pol_flip, repaired past the setup round's margin,
# ended the stage at -0.032 ns on the flow's extraction. So each round also reads the
# extraction of the database before it, gives each net over its slew or capacitance limit a
# driver buffer (as the setup round does), splits each net with more gates than its fanout
# limit (the loads farthest from the driver, each diode counted with the gate nearest to it,
# move to an sg13g2_buf_4 at their centre until the driver is within the limit), repairs setup
# at slow to the ECO's margin, and then places the diodes. The rounds go on while one
# changes a cell or a net's pins, four at most, and a round whose session stops is dropped,
# so that the database of the round before stands.
set round_procs [session_procs {violating_pins place_pin_diodes pin_driver buffer_drivers snapshot_changes fanout_nets
    split_fanout_nets}]
# The rounds from first to last, while one changes something
proc run_rounds {first last} {
    for {set round $first} {$round <= $last} {incr round} {
        extract 6_setup
        set body $::round_procs
        append body {
            load_stage 6_setup $chip_sdc $eco_corners
            set_propagated_clock [all_clocks]
            set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
            estimate_parasitics -placement
            read_parasitics 6_setup
            set over [check_antennas -report_file $build/reports/antenna_setup_round.rpt]
            puts "ANTENNA $over nets over the ratio before round $round"
            set long_nets [over_limit_nets]
            global_route -start_incremental -allow_congestion
            set before [eco_snapshot]
            # the resizer's changes first: an odb edit ahead of repair_timing stops it (EST-0104)
            set buffered [buffer_drivers $long_nets]
            puts "DRIVER BUFFER $buffered buffers on [llength $long_nets] nets over their slew or capacitance limit on the extracted wires"
            set split [split_fanout_nets [fanout_nets]]
            puts "FANOUT SPLIT $split nets over their fanout limit split"
            repair_setup_steiner
            set added [place_pin_diodes $build/reports/antenna_setup_round.rpt]
            puts "ANTENNA $added diodes placed"
            set changes [snapshot_changes $before]
            puts "ROUND $round: $added diodes, $buffered driver buffers, $split fanout buffers, $changes cells and nets changed in all"
            set file [open $build/6_setup_round.count w]
            puts $file $changes
            close $file
            eco_route $before
            if {$changes > 0} { save_stage 6_setup }
        }
        set stopped [catch {run_session 6_setup_antenna_$round [list eco_corners slow round $round session_tag a$round \
            driver_buffers 0 fanout_buffers 0] $body} message]
        if {$stopped} {
            puts "ANTENNA round $round dropped, its session stopped: $message"
            return
        }
        set file [open $::build/6_setup_round.count]
        set changes [string trim [read $file]]
        close $file
        if {$changes == 0} break
    }
}

run_rounds 1 4

# HOLD ROUNDS
# The rounds above repair setup only, and their routing moves the clock trunks: in the build of
# commit 97cc114, after the trunks got their diodes, lane 2's context port write gate clocked
# 0.1 ns later at fast and a scan path into it (lane 0's request_data[15] to lane 2's
# request_data[25] at SCD) missed hold by 0.025 ns in both modes, and at typical lane 2's
# ctx_wdata[55] into its port's request_data[55] missed by 0.003 ns. Hold is repaired as the
# ECO repairs it: shift at fast, func at fast with the ECO's mend of the endpoints that the
# repair leaves short, then func at typical on the nominal extraction (sign-off's typical
# corner); a func repair covers shift's functional paths too. The rounds above then run again
# on what these change.
foreach {mode sdc corner} [list shift constraints/brno_rrx_shift.sdc fast func $chip_sdc fast \
        func $chip_sdc typical] {
    extract 6_setup
    set stopped [catch {run_session 6_setup_hold_${mode}_$corner [list eco_corners $corner sdc $sdc mode $mode] {
        load_stage 6_setup $sdc $eco_corners
        set_propagated_clock [all_clocks]
        set_routing_layers -signal $global_route_layers -clock Metal2-Metal5
        if {$eco_corners eq "typical"} {
            read_spef -corner typical $build/6_setup.spef
        } else {
            read_parasitics 6_setup
        }
        report_eco 6_setup_hold_${mode}_${eco_corners}_start
        global_route -start_incremental -allow_congestion
        set before [eco_snapshot]
        repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
        if {$mode eq "func"} {
            puts "HOLD MEND [mend_hold $eco_hold_margin] delay cells where hold repair left endpoints short"
        }
        if {[eco_route $before] > 0} { save_stage 6_setup }
    }} message]
    if {$stopped} { puts "HOLD round $mode $corner dropped, its session stopped: $message" }
}
run_rounds 5 6

# AFTER
report_after 6_setup