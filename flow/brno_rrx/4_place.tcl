source flow/brno_rrx/chip.tcl
source flow/brno_rrx/scan.tcl
load_stage 3_pdn $chip_sdc

# CHANNEL FENCES
# Each bank pair's request stages and read registers are fenced into the channel that the
# pair faces, and no other cell may enter it. The requester select of each bank and its
# phase copy stay outside, at the channel's mouth, so that only its selected request (74
# wires a bank) enters the channel. With the select inside, all four requesters' buses
# (296 wires, shared by the pair) and the read data crossed each mouth, and global routing
# overflowed there. The SRAMs leave no vertical track, so a cell that joins both channels
# (the lanes' bank select) or a channel and the rows above or below the column must sit in
# the spine, or its nets cross a bank.
set banks [instances_of $context_sram]
set core [[block] getCoreArea]

# The fence leaves out the rows that the floorplan keeps free along both pin edges (5 um of
# halo and three escape rows), because the placer takes every site of a region as free.
set fence_inset [dbu [expr {5.0 + 3 * $row_height}]]
foreach {upper lower} $banks channel {A B} {
    set prefix [string range [$upper getName] 0 [string first sram.macro [$upper getName]]-1]
    set cells [named_cells $prefix]
    set prefix [string range [$lower getName] 0 [string first sram.macro [$lower getName]]-1]
    lappend cells {*}[named_cells $prefix]
    set cells [lmap inst $cells {
        if {[string match *.bank_phase* [$inst getName]]} continue
        set inst
    }]
    set box [list [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMax] + $fence_inset}] \
        [$core xMax] [expr {[[$upper getBBox] yMin] - $fence_inset}]]
    create_fence channel_$channel $box $cells
}

# The rows east of the spine above the bank column and between the frame buffer row and the
# column reach the rest of the core only through the spine, so they are kept free of cells.
set column_west [[lindex $banks 0] getBBox]
set north_free [$column_west xMin]
set north_row_bottom [$core yMax]
foreach lane [instances_of rrx_lane] {
    if {[[$lane getBBox] yMin] > [$column_west yMax]} { set north_row_bottom [expr {min($north_row_bottom, [[$lane getBBox] yMin])}] }
}
cut_rows_in $north_free [$column_west yMax] [$core xMax] $north_row_bottom
set buffer_top 0
foreach buffer [instances_of $frame_sram] { set buffer_top [expr {max($buffer_top, [[$buffer getBBox] yMax])}] }
cut_rows_in [$column_west xMin] $buffer_top [$core xMax] [[[lindex $banks end] getBBox] yMin]
blockages_to_row_cuts
puts [format "KEEP-OUT east of x %.1f above the bank column and above y %.1f below it" \
    [microns [expr {$north_free - [$core xMin]}]] [microns [expr {$buffer_top - [$core yMin]}]]]

# GLOBAL PLACEMENT
# Neither timing- nor routability-driven. With the fences, the resizer inside the placer
# stops on a bank's phase register (RSZ-2008, wire step options empty), and repair follows
# placement anyway. The placer's congestion estimate counts the tiles over the macros and
# pads as overflowed (a third of all tiles), and with the fences it inflated the cells by 59%.
global_placement -density 0.65 -pad_left 1 -pad_right 1
remove_fences

# PORT REGISTERS
# A register that drives an output pad goes to the core edge in front of its pad, so that the
# pad's input is a short wire. The legalizer finds it a site there.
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

# LANE RESETS
# Each lane's reset synchronizer and release flop go just south of the lane's rst_n pin, so
# that the reset reaches the lane within its port budget.
foreach lane [instances_of rrx_lane] index [lsearch -all [instances_of rrx_lane] *] {
    lassign [[$lane findITerm rst_n] getAvgXY] found pin_x pin_y
    set y [expr {[[$lane getBBox] yMin] - [dbu 12.0]}]
    set registers [named_cells "u_core.clocks_resets.lane_resets\\\[$index\\\].lane_"]
    if {![llength $registers]} { error "no reset cells for lane $index" }
    foreach register $registers { $register setLocation $pin_x $y }
    puts "LANE RESET [$lane getName] at [format %.1f [microns $pin_x]] [format %.1f [microns $y]]"
}

# SCAN CHAINS
set chain_lengths [stitch_chip_chains [instances_of rrx_lane]]

# CHANNEL MOUTHS
buffer_channel_mouths sg13g2_buf_4 [expr {$fence_inset + [dbu 2.0]}]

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

# Repair drops its buffers by the centroid of their loads, some of them in a channel with
# loads outside it, so the mouths are split again ahead of timing repair.
buffer_channel_mouths sg13g2_buf_4 [expr {$fence_inset + [dbu 2.0]}]
estimate_parasitics -placement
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
