source flow/brno_rrx/chip.tcl
source flow/brno_rrx/scan.tcl
load_stage 3_pdn $chip_sdc

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

# PORT REGISTERS
# A register that drives an output pad goes to the core edge in front of its pad, so that the
# pad's input is a short wire. The legalizer finds it a site there.
set core [[block] getCoreArea]
foreach pad [[block] getInsts] {
    set pad_input [$pad findITerm c2p]
    if {$pad_input eq "NULL" || [$pad_input getNet] eq "NULL"} continue
    foreach iterm [[$pad_input getNet] getITerms] {
        set register [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match sg13g2_*df* [[$register getMaster] getName]]} continue
        lassign [inst_center $pad] pad_x pad_y
        set inset [dbu 10.0]
        set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $pad_x))}]
        set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $pad_y))}]
        $register setLocation $x $y
        puts "PORT REGISTER [$register getName] to [format %.1f [microns $x]] [format %.1f [microns $y]]"
    }
}

# SCAN CHAINS
set chain_lengths [stitch_chip_chains [instances_of rrx_lane]]

# REPAIR
# The ports end at the pads, so they get no buffers of their own.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# scan_mode is constant under case analysis, so repair would leave its net unbuffered. The
# case is lifted for the electrical repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_mode]
report_stage 4_place_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_place
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/4_place_slow.rpt
report_worst_slack -max -digits 3 >> $build/reports/4_place_slow.rpt
report_tns -digits 3 >> $build/reports/4_place_slow.rpt
save_stage 4_place
