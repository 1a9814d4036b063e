source flow/brno_rrx/chip.tcl
source flow/brno_rrx/scan.tcl
load_stage 3_pdn $chip_sdc

# CHANNEL FENCES
# Each bank's request stage and read register are fenced into the channel below the bank,
# and no other cell may enter it. The bank's requester select and its phase copy stay
# outside, at the channel's mouth (as does the sequencer's phase register, which takes bank
# 0's port name in the netlist), so that only the selected request (74 wires) and the
# read data (64 wires) cross the mouth. With a pair of banks facing one channel, both
# banks' selects stood at one mouth, and the detailed router left 797 violations there
# (brno_rrx_route_6). The SRAMs leave no vertical track, so a cell that joins two channels,
# or a channel and the rows above or below the column, must sit in the spine.
set banks [instances_of $context_sram]
set core [[block] getCoreArea]

# The fence leaves out the rows that the floorplan keeps free along the pin edge above (5 um
# of halo and three escape rows) and the halo of the bank or frame buffer below, because
# the placer takes every site of a region as free.
set fence_inset [dbu [expr {5.0 + 3 * $row_height}]]

# Synthesis names registers only, so the gates between a bank's registers and its SRAM (the
# read register's load enables) carry no bank name. A gate whose inputs all come from the
# bank's registers, its SRAM or such gates, and whose loads are all of them, joins the fence.
# Left outside, each read data bit went out through the mouth to its gate and back.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

proc enclosed_cells {cells {sram ""}} {
    set members [dict create]
    if {$sram ne ""} { dict set members [$sram getName] 1 }
    foreach inst $cells { dict set members [$inst getName] 1 }
    set free {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$inst getGroup] ne "NULL"} continue
        if {[dict exists $members [$inst getName]]} continue
        lappend free $inst
    }

    # forward from the members through gates fed only by them
    set enclosed [dict create]
    set grew 1
    while {$grew} {
        set grew 0
        foreach inst $free {
            if {[dict exists $enclosed [$inst getName]]} continue
            set fed 1
            set inputs 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
                set driver [net_driver $net]
                if {$driver eq "" || !([dict exists $members $driver] || [dict exists $enclosed $driver])} { set fed 0; break }
                incr inputs
            }
            if {$fed && $inputs} { dict set enclosed [$inst getName] $inst; set grew 1 }
        }
    }

    # back from the loads: a gate with a load outside leaves
    set shrank 1
    while {$shrank} {
        set shrank 0
        foreach name [dict keys $enclosed] {
            set inst [dict get $enclosed $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
                if {[llength [$net getBTerms]]} { dict unset enclosed $name; set shrank 1; break }
                set outside 0
                foreach load [$net getITerms] {
                    set load_name [[$load getInst] getName]
                    if {$load_name eq $name} continue
                    if {!([dict exists $members $load_name] || [dict exists $enclosed $load_name])} { set outside 1; break }
                }
                if {$outside} { dict unset enclosed $name; set shrank 1; break }
            }
        }
    }
    return [dict values $enclosed]
}
set halo [dbu 5.0]
set buffer_top 0
foreach buffer [instances_of $frame_sram] { set buffer_top [expr {max($buffer_top, [[$buffer getBBox] yMax])}] }
foreach bank $banks below [concat [lrange $banks 1 end] [list {}]] index {0 1 2 3} {
    set prefix [string range [$bank getName] 0 [string first sram.macro [$bank getName]]-1]
    set cells [lmap inst [named_cells $prefix] {
        if {[string match *.bank_phase* [$inst getName]] || [string match *.bank.phase* [$inst getName]]} continue
        set inst
    }]
    lappend cells {*}[enclosed_cells $cells $bank]
    set floor [expr {$below eq "" ? $buffer_top : [[$below getBBox] yMax]}]
    set box [list [[$bank getBBox] xMin] [expr {$floor + $halo}] \
        [$core xMax] [expr {[[$bank getBBox] yMin] - $fence_inset}]]
    create_fence channel_$index $box $cells
}
set ::channel_boxes $::fence_boxes
set ::channel_members $::fence_members

# CONTROL FENCE
# The register file and the ring logic reach the banks only through the host port, so they
# are fenced into the free area below lane 2, west of the frame buffers and beside the ring
# pads. Left free, 180 of their registers and their gates stood in the spine, much of it in
# the strip in front of the bank column, where the detailed router left every violation
# (brno_rrx_route_9). The area's lowest 50 um stay free for the sample capture at its pads,
# and 200 um in front of the first frame buffer for the sample FIFO.
set control_cells [concat [named_cells u_core.registers.] [named_cells u_core.ring_node.] \
    [named_cells u_core.ring_bridge.]]
lappend control_cells {*}[enclosed_cells $control_cells]
set buffer_west [$core xMax]
foreach buffer [instances_of $frame_sram] { set buffer_west [expr {min($buffer_west, [[$buffer getBBox] xMin])}] }
create_fence control [list [expr {[$core xMin] + $halo}] [expr {[$core yMin] + [dbu 50.0]}] \
    [expr {$buffer_west - [dbu 200.0]}] [expr {$buffer_top - $halo}]] $control_cells

# The rows east of the spine above the bank column reach the rest of the core only through
# the spine, so they are kept free of cells.
set column_west [[lindex $banks 0] getBBox]
set north_free [$column_west xMin]
set north_row_bottom [$core yMax]
foreach lane [instances_of rrx_lane] {
    if {[[$lane getBBox] yMin] > [$column_west yMax]} { set north_row_bottom [expr {min($north_row_bottom, [[$lane getBBox] yMin])}] }
}
cut_rows_in $north_free [$column_west yMax] [$core xMax] $north_row_bottom
blockages_to_row_cuts
puts [format "KEEP-OUT east of x %.1f above the bank column" [microns [expr {$north_free - [$core xMin]}]]]

# GLOBAL PLACEMENT
# Neither timing- nor routability-driven. With the fences, the resizer inside the placer
# stops on a bank's phase register (RSZ-2008, wire step options empty), and repair follows
# placement anyway. The placer's congestion estimate counts the tiles over the macros and
# pads as overflowed (a third of all tiles), and with the fences it inflated the cells by 59%.
#
# The strip of the spine in front of the bank column carries every bus to the mouths, and
# its cells' pins take the same Metal2 tracks. A partial blockage holds the placer to 40% of
# its area there for global placement.
set column_box [[lindex $banks 0] getBBox]
create_blockage -region [list [microns [expr {[$column_box xMin] - [dbu 60.0]}]] [microns $buffer_top] \
    [microns [$column_box xMin]] [microns $north_row_bottom]] -max_density 40
global_placement -density 0.65 -pad_left 1 -pad_right 1
remove_fences
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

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
# that the reset reaches the lane within its port budget. The gates between them and the pin
# (the scan bypass, lane_sync_n & (lane_release | scan_mode)) carry no name and go with them:
# left where global placement put them, they sat far from both ends, and lane 0's release
# path depended on how the repair rounds buffered those wires (+0.268 ns at slow in release
# 1.3, -0.205 ns in brno_rrx_cts_2, which changed only the tree stage). A gate joins when
# every load of its output is the pin or another member, so shared nets stay out.
proc reset_cone {pin registers} {
    set members [dict create]
    foreach register $registers { dict set members [$register getName] $register }
    set nets [list [$pin getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [dict exists $members [$driver getName]]} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isPad] || [string match sg13g2_*df* [$master getName]]} continue
        set private 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || $load eq $pin} continue
            if {![dict exists $members [[$load getInst] getName]]} { set private 0 }
        }
        if {!$private} continue
        dict set members [$driver getName] $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [dict values $members]
}

foreach lane [instances_of rrx_lane] index [lsearch -all [instances_of rrx_lane] *] {
    set pin [$lane findITerm rst_n]
    lassign [$pin getAvgXY] found pin_x pin_y
    set y [expr {[[$lane getBBox] yMin] - [dbu 12.0]}]
    set registers [named_cells "u_core.clocks_resets.lane_resets\\\[$index\\\].lane_"]
    if {![llength $registers]} { error "no reset cells for lane $index" }
    set cells [reset_cone $pin $registers]
    foreach cell $cells { $cell setLocation $pin_x $y }
    puts "LANE RESET [$lane getName] at [format %.1f [microns $pin_x]] [format %.1f [microns $y]]:\
        [llength $cells] cells ([lsort [lmap cell $cells {[$cell getMaster] getName}]])"
}

# SCAN CHAINS
set chain_lengths [stitch_chip_chains [instances_of rrx_lane]]

# CHANNEL MOUTHS
set channel_margin [expr {$fence_inset + [dbu 2.0]}]
evict_from_channels $channel_margin
buffer_channel_mouths sg13g2_buf_4 $channel_margin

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
evict_from_channels $channel_margin
buffer_channel_mouths sg13g2_buf_4 $channel_margin
estimate_parasitics -placement
report_stage 4_place_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100

# CHANNEL CLOCKS
# Each channel's clock sinks (its SRAM, request stage, read register and clock gate) hang on
# one buffer just inside the mouth, so that the tree reaches the channel once, from the
# spine. Left to the tree builder, a leaf in one channel drove buffers in another straight
# across the banks between them, and bank 0's SRAM clock came 1.8 ns after its request
# stage's.
set channel_clocks 0
foreach box $::channel_boxes bank $banks {
    lassign $box x0 y0 x1 y1
    set y0 [expr {$y0 - $channel_margin}]
    set y1 [expr {[[$bank getBBox] yMin] + [dbu 5.0]}]
    set clock_pin [[$bank findITerm A_CLK] getNet]
    set sinks {}
    foreach iterm [$clock_pin getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [inst_center [$iterm getInst]] x y }
        if {$x > $x0 && $y > $y0 && $y < $y1} { lappend sinks $iterm }
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] channel_clock_$channel_clocks]
    $buffer setLocation [expr {$x0 + [dbu 20.0]}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    set tap [odb::dbNet_create [block] channel_clock_${channel_clocks}_net]
    $tap setSigType CLOCK
    foreach iterm $sinks { $iterm disconnect; $iterm connect $tap }
    [$buffer findITerm A] connect $clock_pin
    [$buffer findITerm X] connect $tap
    puts "CHANNEL CLOCK [$buffer getName] drives [llength $sinks] clock pins of [$clock_pin getName]"
    incr channel_clocks
}
global_connect

# DETAILED PLACEMENT
evict_from_channels $channel_margin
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
