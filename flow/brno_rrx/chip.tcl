source flow/common/openroad.tcl

# ROUTING
# The spine carries the lanes' request and read buses and the four banks' read data between
# the channel mouths, about 560 wires across its 249 um, and each channel's mouth 180 to 280.
# The chip therefore keeps 85% of Metal2, 80% of Metal3 and 95% of Metal4 and Metal5 for the
# router, where the lane keeps 35%, 50% and 85%. Ten congestion iterations on the placement
# with mouth buffers left 6,990 of overflow with 70% of Metal2 and Metal3 and 90% above, and
# 3,095 with these.
dict set layer_adjustment Metal2 0.15
dict set layer_adjustment Metal3 0.2
dict set layer_adjustment Metal4 0.05
dict set layer_adjustment Metal5 0.05

# CELLS
# Repair spread the core reset and the lane reset releases over chains of sg13g2_buf_1 with
# clock-like fan-outs and up to 1.4 ns of slew, which made the recovery miss of -0.252 ns
# (brno_rrx_signoff_3), so the chip's repairs start at sg13g2_buf_2.
lappend dont_use_cells sg13g2_buf_1

# VIEWS
# Pads and the lane are macros of this level beside the SRAMs. The lane is the view that
# LANE_VIEW names: the lane flow's own, or the abstract of the planned lane.
set io_root $kit_root/sg13g2_io
set io_view [dict create lef $io_root/lef/sg13g2_io.lef lib [dict create \
    slow $io_root/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    typical $io_root/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    fast $io_root/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
set lane_view_prefix [expr {[info exists ::env(LANE_VIEW)] ? $::env(LANE_VIEW) : "build/brno_rrx/rrx_lane_abstract"}]
set lane_libs {}
foreach corner {slow typical fast} {
    set corner_lib ${lane_view_prefix}_$corner.lib
    dict set lane_libs $corner [expr {[file exists $corner_lib] ? $corner_lib : "$lane_view_prefix.lib"}]
}
set lane_view [dict create lef $lane_view_prefix.lef lib $lane_libs]
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

set context_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set frame_sram RM_IHPSG13_1P_512x32_c2_bm_bist
level_setup brno_rrx [list $context_sram $frame_sram $io_view $lane_view]
set chip_sdc constraints/brno_rrx_func.sdc

# QUERIES
# Macros of one master, in the order of their instance names (bank 0 to 3, lane 0 to 2)
proc instances_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# PLACEMENT REGIONS
# Instances whose names start with a prefix, standard cells only
proc named_cells {prefix} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# An exclusive region: its cells are placed inside it, and no other cell is.
proc create_fence {name box cells} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    lappend ::fence_boxes $box
    lappend ::fence_members [lmap inst $cells {$inst getName}]
    set area 0.0
    foreach inst $cells { set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}] }
    lassign $box x0 y0 x1 y1
    puts [format "FENCE %s %d cells, %.0f um2 in %.1f x %.1f um" $name [llength $cells] $area \
        [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

# The fences serve global placement only. The detailed placer stops on grouped cells with
# placement padding (a segmentation fault in its padding check), so the regions are removed
# once the cells stand in them, and legalization moves them by a few sites at most.
proc remove_fences {} {
    foreach group [[block] getGroups] { odb::dbGroup_destroy $group }
    foreach region [[block] getRegions] { odb::dbRegion_destroy $region }
}

# CHANNEL MOUTHS
# A net with pins both inside a channel and outside it is split by a buffer in the spine
# beside the channel's mouth, which drives the channel's side (or is driven by it). The
# router builds its tree from the pins' positions, so a bus bit that reaches both channels
# at one x would otherwise be joined straight across the banks between them, or around the
# bank column through the pad ring. The channel reaches margin beyond the fence on both
# sides, so that the banks' own pins count as inside. Clock nets are left to the tree builder.
proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK clk}} { return 1 }
    }
    return 0
}

set channel_buffers 0
proc buffer_channel_mouths {master margin} {
    set master [[ord::get_db] findMaster $master]
    set inset [dbu 4.0]
    set count 0
    foreach box $::channel_boxes {
        lassign $box x0 fence_y0 x1 fence_y1
        set y0 [expr {$fence_y0 - $margin}]
        set y1 [expr {$fence_y1 + $margin}]
        set splits {}
        foreach net [[block] getNets] {
            if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [clock_net $net]} continue
            set inside {}
            set outside [llength [$net getBTerms]]
            set driver {}
            if {[string match chanbuf_*_net [$net getName]]} continue
            foreach iterm [$net getITerms] {
                if {[string match chanbuf_* [[$iterm getInst] getName]]} { incr outside; continue }
                lassign [$iterm getAvgXY] found x y
                if {!$found} { lassign [inst_center [$iterm getInst]] x y }
                set in [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
                if {[$iterm isOutputSignal]} { set driver [list $iterm $in] }
                if {$in} { lappend inside $iterm } else { incr outside }
            }
            if {![llength $inside] || !$outside || ![llength $driver]} continue
            set total 0
            foreach iterm $inside { incr total [lindex [$iterm getAvgXY] 2] }
            lappend splits [list [expr {$total / [llength $inside]}] $net $inside [lindex $driver 1]]
        }

        # The buffers stand inside the mouth, in the order of their pins' height, spread
        # evenly over the fenced rows, and each row's share goes east from the mouth with one
        # buffer's width between them. Placed at their pins' own height, those of a bank's pin
        # edge piled up at the channel's edge and overflowed the spine there. Placed in one
        # column, each row's dozen buffers were spread by the legalizer to both sides of it,
        # and half of them stood in the spine in front of the mouth.
        set splits [lsort -integer -index 0 $splits]
        set rows [expr {max(1, ($fence_y1 - $fence_y0) / [$master getHeight])}]
        set per_row [expr {max(1, ([llength $splits] + $rows - 1) / $rows)}]
        foreach split $splits index [lsearch -all $splits *] {
            lassign $split average net inside driven_inside
            set row [expr {$index / $per_row}]
            set column [expr {$index % $per_row}]
            set x [expr {$x0 + $inset + 2 * $column * [$master getWidth]}]
            set y [expr {$fence_y0 + $row * [$master getHeight]}]
            set name chanbuf_[incr ::channel_buffers]
            set buffer [odb::dbInst_create [block] $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set channel_net [odb::dbNet_create [block] ${name}_net]
            foreach iterm $inside { $iterm disconnect; $iterm connect $channel_net }
            if {$driven_inside} {
                # driven from inside: the channel's pins move to the buffer's input
                [$buffer findITerm A] connect $channel_net
                [$buffer findITerm X] connect $net
            } else {
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $channel_net
            }
            incr count
        }
    }
    puts "MOUTH $count nets split at the channel mouths"
}

# Once the fences are gone, repair and legalization drop other cells into a channel's free
# rows (fanout buffers of the request buses, the requester selects, lane port registers),
# and each of them adds wires across the mouth. A cell in a channel that is not fenced
# there, not a mouth buffer and not wired only to the channel goes back to the spine, at its
# own height and at the mean x of its pins outside the channel, held between 12 and 120 um
# west of the mouth. Sent to one column just west of the mouth, the lane ports' read selects
# from the channel between banks 2 and 3 stood at 65% density there, and the detailed router
# stopped converging on the Metal2 tracks of that spot. Nets of more than 16 pins (reset,
# scan enable, select lines) and clock nets do not decide.
proc evict_from_channels {margin} {
    set moved 0
    foreach box $::channel_boxes members $::channel_members {
        lassign $box x0 fence_y0 x1 fence_y1
        set y0 [expr {$fence_y0 - $margin}]
        set y1 [expr {$fence_y1 + $margin}]
        set fenced [dict create]
        foreach name $members { dict set fenced $name 1 }
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isPad] || [$master isFiller]} continue
            lassign [inst_center $inst] x y
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            if {[dict exists $fenced [$inst getName]] || [string match chanbuf_* [$inst getName]]} continue
            set internal 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [clock_net $net]} continue
                if {[llength [$net getITerms]] > 16} continue
                if {[llength [$net getBTerms]]} { set internal 0; break }
                foreach other [$net getITerms] {
                    lassign [$other getAvgXY] found other_x other_y
                    if {!$found} { lassign [inst_center [$other getInst]] other_x other_y }
                    if {$other_x <= $x0 || $other_y <= $y0 || $other_y >= $y1} { set internal 0; break }
                }
                if {!$internal} break
            }
            if {$internal} continue
            set sum 0
            set pins 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [inst_center [$other getInst]] other_x other_y
                    if {$other_x > $x0 && $other_y > $y0 && $other_y < $y1} continue
                    incr sum $other_x
                    incr pins
                }
            }
            set east [expr {$x0 - [dbu 12.0] - [$master getWidth]}]
            set target [expr {$pins ? $sum / $pins : $east}]
            $inst setLocation [expr {max($x0 - [dbu 120.0], min($east, $target))}] [[$inst getBBox] yMin]
            incr moved
        }
    }
    puts "EVICT $moved cells moved out of the channels"
}

# Rows are cut where no cell may stand. The global placer counts every placement blockage
# of the core into the fixed area of each fenced region, which drives a region's
# utilization negative and the placer into divergence (GPL-0305), so keep-outs are made by
# cutting rows instead, and the floorplan's blockages are turned into cuts the same way.
proc cut_rows_in {x0 y0 x1 y1} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$row getSite]
        set pitch [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {max(0, ($x0 - [$box xMin]) / $pitch)}]
        set east_start [expr {[$box xMin] + (($x1 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {max(0, ([$box xMax] - $east_start) / $pitch)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create [block] ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $pitch
        }
        if {$east_sites > 0} {
            odb::dbRow_create [block] ${name}_e $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $pitch
        }
    }
}

proc blockages_to_row_cuts {} {
    foreach blockage [[block] getBlockages] {
        if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
        set box [$blockage getBBox]
        cut_rows_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbBlockage_destroy $blockage
    }
}
