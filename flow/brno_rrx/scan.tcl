source flow/common/scan.tcl

# Core-side pin of the pad that carries a chip port
proc pad_core_pin {port core_pin} {
    set port_net [[[block] findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return [$pad findITerm $core_pin]
        }
    }
    error "no pad on port $port"
}

# Scan flops that a clock reaches on one edge. Case analysis does not count here, so every
# register also shows up on clk_core through the test clock muxes.
proc scan_flops_of {clock edge} {
    set found {}
    foreach register [all_registers -${edge}_clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Column strips within each stretch of rows that the macros divide, one stretch after the other
# from south to north. Flops with the same macros below them share a stretch, so a chain
# crosses a macro once between stretches rather than once in every strip.
proc stretch_order {flops strip} {
    set boxes [lmap inst [macro_instances] { $inst getBBox }]
    set stretches [dict create]
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set key {}
        foreach box $boxes index [lsearch -all $boxes *] {
            if {$x > [$box xMin] && $x < [$box xMax] && [$box yMax] < $y} { lappend key $index }
        }
        dict lappend stretches $key $inst
    }
    set keyed {}
    dict for {key members} $stretches {
        set total 0
        foreach inst $members { incr total [lindex [inst_center $inst] 1] }
        lappend keyed [list [expr {$total / [llength $members]}] $members]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] { lappend order {*}[strip_order [lindex $item 1] $strip 0] }
    return $order
}

# Chain k runs from scan_in[k] through its chip-level flops into lane 0's chain k, and the core
# joins the lanes' chains in order up to scan_out[k]. The flops go by domain, so that a chain
# crosses only between clk_core and one outside clock at a time, where the constraints bound
# the crossing. Falling-edge flops come first, so that none of them takes the bit that a
# rising-edge flop ahead of it launched in the same test clock cycle.
#   chain 0: clk_half (falling), the northern clk_core flops
#   chain 1: clk_sample (falling, then rising), the southern clk_core flops, clk_ring
proc stitch_chip_chains {lanes} {
    set strip [dbu 20.0]
    set enable [[pad_core_pin scan_en p2c] getNet]
    set first_lane [lindex $lanes 0]

    set half_falling [scan_flops_of clk_half fall]
    set sample_falling [scan_flops_of clk_sample fall]
    set sample_rising [scan_flops_of clk_sample rise]
    set ring [scan_flops_of clk_ring rise]
    if {[llength [scan_flops_of clk_ring fall]]} { error "falling-edge flops on clk_ring have no place in the chains" }
    set outside [concat $half_falling $sample_falling $sample_rising $ring]
    if {[llength [lsort -unique $outside]] != [llength $outside]} { error "a scan flop belongs to two clocks" }
    set core {}
    foreach inst [scan_flops] {
        if {$inst ni $outside} { lappend core [list $inst [lindex [inst_center $inst] 1]] }
    }
    set core [lmap item [lsort -integer -index 1 $core] { lindex $item 0 }]

    # Chain 1 takes as many southern clk_core flops as balances the two chains.
    set south_count [expr {([llength $core] + [llength $half_falling] - [llength $sample_falling] - [llength $sample_rising] - [llength $ring]) / 2}]
    set south_count [expr {max(0, min([llength $core], $south_count))}]
    set chains [list \
        [concat [strip_order $half_falling $strip 0] [stretch_order [lrange $core $south_count end] $strip]] \
        [concat [strip_order $sample_falling $strip 0] [strip_order $sample_rising $strip 0] \
                [stretch_order [lrange $core 0 [expr {$south_count - 1}]] $strip] [strip_order $ring $strip 0]]]

    # A lane's scan output and the next lane's scan input each keep 5.26 ns of the cycle inside
    # their lane, so a clk_core flop of the chip stands between them, the one of the chain
    # nearest the later lane's scan input.
    set bridges {}
    set exits {}
    set core_member [dict create]
    foreach inst $core { dict set core_member $inst 1 }
    foreach order $chains chain {0 1} {
        set chain_bridges {}
        foreach lane [lrange $lanes 1 end] {
            lassign [[$lane findITerm "scan_in\[$chain\]"] getAvgXY] found pin_x pin_y
            set best {}
            foreach inst $order {
                if {![dict exists $core_member $inst]} continue
                lassign [inst_center $inst] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
            }
            set bridge [lindex $best 1]
            set order [lsearch -all -inline -not -exact $order $bridge]
            lappend chain_bridges $bridge
        }

        # The last lane's scan output meets a flop beside the scan_out pad too, because the pad
        # takes most of the cycle into its board load. That flop ends the chain, so it is never
        # a synchronizer's first stage.
        lassign [[pad_core_pin "scan_out\[$chain\]" c2p] getAvgXY] found pin_x pin_y
        set best {}
        foreach inst $order {
            if {![dict exists $core_member $inst] || [string match *.stage1* [$inst getName]]} continue
            lassign [inst_center $inst] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
        }
        set order [lsearch -all -inline -not -exact $order [lindex $best 1]]
        lappend exits [lindex $best 1]
        lset chains $chain $order
        lappend bridges $chain_bridges
    }

    set lengths {}
    foreach order $chains chain {0 1} chain_bridges $bridges {
        set previous [[pad_core_pin "scan_in\[$chain\]" p2c] getNet]
        set lane_input [$first_lane findITerm "scan_in\[$chain\]"]
        $lane_input disconnect
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $enable
            set previous [pin_net $inst Q]
        }
        $lane_input connect $previous

        foreach lane [lrange $lanes 1 end] earlier [lrange $lanes 0 end-1] bridge $chain_bridges {
            set lane_input [$lane findITerm "scan_in\[$chain\]"]
            $lane_input disconnect
            [$bridge findITerm SCD] connect [pin_net $earlier "scan_out\[$chain\]"]
            [$bridge findITerm SCE] connect $enable
            $lane_input connect [pin_net $bridge Q]
            puts "SCAN chain $chain: [$bridge getName] between [$earlier getName] and [$lane getName]"
        }

        # The core ties scan_out low: the last lane's scan output drives the pad through the exit
        # flop instead.
        set exit [lindex $exits $chain]
        [$exit findITerm SCD] connect [pin_net [lindex $lanes end] "scan_out\[$chain\]"]
        [$exit findITerm SCE] connect $enable
        set pad_input [pad_core_pin "scan_out\[$chain\]" c2p]
        $pad_input disconnect
        $pad_input connect [pin_net $exit Q]
        puts "SCAN chain $chain: [$exit getName] between [[lindex $lanes end] getName] and scan_out\[$chain\]"
        lappend lengths [expr {[llength $order] + [llength $chain_bridges] + 1}]
        puts "SCAN chain $chain: [llength $order] chip flops, [[lindex $order 0] getName] to [[lindex $order end] getName], then lanes [join [lmap lane $lanes {$lane getName}] {, }]"
    }
    puts "SCAN clk_core [llength $core], clk_half falling [llength $half_falling], clk_sample [llength $sample_falling] falling and [llength $sample_rising] rising, clk_ring [llength $ring]"
    return $lengths
}
