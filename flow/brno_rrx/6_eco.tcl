source flow/brno_rrx/chip.tcl
source flow/brno_rrx/post_route.tcl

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
