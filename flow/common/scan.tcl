proc scan_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Column strips of the given width, east to west (or west to east), alternating up and down
proc strip_order {flops strip westward} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set column [expr {$x / $strip}]
        lappend keyed [list $column $y $inst]
    }
    set order {}
    set columns [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {$westward} { set columns [lreverse $columns] }
    set upward 1
    foreach column $columns {
        set members [lsearch -all -inline -index 0 -integer $keyed $column]
        set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
        foreach item $members { lappend order [lindex $item 2] }
        set upward [expr {!$upward}]
    }
    return $order
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Each chain takes an equal share of the scan flops in a band from south to north. In its
# band it runs west in column strips through the lower half and back east through the
# upper half, so that it starts and ends near ports on the east end of the south edge.
# A flop named by avoid_end (a synchronizer's first stage) never ends a chain.
proc stitch_scan_chains {count enable_port in_ports out_ports {avoid_end {}}} {
    set strip [dbu 20.0]
    set flops [lsort -integer -index 1 [lmap inst [scan_flops] { list $inst [lindex [inst_center $inst] 1] }]]
    set flops [lmap item $flops { lindex $item 0 }]
    set enable [[[block] findBTerm $enable_port] getNet]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set order [concat [strip_order [lrange $band 0 [expr {$half - 1}]] $strip 1] \
                          [strip_order [lrange $band $half end] $strip 0]]
        foreach pattern $avoid_end {
            while {[string match $pattern [[lindex $order end] getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
            }
        }

        # scan input port, then each flop's Q into the next flop's scan data
        set previous [[[block] findBTerm [lindex $in_ports $chain]] getNet]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $enable
            set previous [pin_net $inst Q]
        }

        # The RTL ties the scan output low: move the port onto the last flop's Q.
        set port [[block] findBTerm [lindex $out_ports $chain]]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} { odb::dbInst_destroy $driver }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
        lappend lengths [llength $order]
        puts "SCAN chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
    return $lengths
}
