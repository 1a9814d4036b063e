source flow/brno_rrx/chip.tcl
foreach name {DB LANE_VIEW} {
    if {![info exists ::env($name)]} {
        puts "CONTEXT READ TIMING FAIL: $name is not set"
        exit 1
    }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![file exists $::env(DB)]} {
    puts "CONTEXT READ TIMING FAIL: no database $::env(DB)"
    exit 1
}
if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} {
    puts "CONTEXT READ TIMING FAIL: no parasitics $::env(SPEF)"
    exit 1
}
if {![dict exists $lane_view lib $corner] || ![file exists [dict get $lane_view lib $corner]]} {
    puts "CONTEXT READ TIMING FAIL: no $corner view of the lane at $::env(LANE_VIEW)"
    exit 1
}

# DATABASE, ONE CORNER
read_db $::env(DB)
if {[[block] getName] ne "brno_rrx"} {
    puts "CONTEXT READ TIMING FAIL: $::env(DB) holds [[block] getName], not the chip"
    exit 1
}
read_libs [list $corner]
read_sdc $chip_sdc
set_level_rc
set_propagated_clock [get_clocks clk_core]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# STAGES
# Lane 0 and bank 3 are the farthest pair. Each stage runs from the registers of one clock
# edge of the read to those of the next, and the lane's own registers at edges 0 and 6 are
# reached at its pins through its view.
set lane u_core.lanes[0].lane
set port u_core.context_store.lane[0].port
set bank u_core.context_store.bank[3].bank
set stages [list \
    [list "lane request" \
        cells $lane \
        pins [list $lane/ctx_req $lane/ctx_we $lane/ctx_word*] \
        cells [list $port.request_valid* $port.request_write* $port.request_address*]] \
    [list "bank request" \
        cells [list $port.request_valid* $port.request_write* $port.request_address*] \
        {} {} \
        cells [list $bank.bank_enable* $bank.bank_write* $bank.bank_address*]] \
    [list "SRAM address" \
        cells [list $bank.bank_enable* $bank.bank_write* $bank.bank_address*] \
        {} {} \
        pins [list $bank.sram.macro/A_MEN $bank.sram.macro/A_WEN $bank.sram.macro/A_REN $bank.sram.macro/A_ADDR* \
            $bank.sram.read_pending*/D]] \
    [list "bank read" \
        cells [list $bank.sram.macro $bank.sram.read_pending*] \
        {} {} \
        cells [list $bank.read_data*]] \
    [list "lane read" \
        cells [list $bank.read_data*] \
        {} {} \
        cells [list $port.ctx_rdata*]] \
    [list "lane input" \
        cells [list $port.ctx_rdata*] \
        {} {} \
        pins [list $lane/ctx_rdata*]] \
]

proc objects {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [expr {$kind eq "cells" ? [get_cells -quiet $pattern] : [get_pins -quiet $pattern]}]
        if {![llength $matched]} {
            puts "CONTEXT READ TIMING FAIL: no $kind match $pattern"
            exit 1
        }
        lappend found {*}$matched
    }
    return $found
}

set stage_arguments {}
foreach stage $stages {
    lassign $stage label from_kind from through_kind through to_kind to
    set arguments [list -from [objects $from_kind $from] -to [objects $to_kind $to]]
    if {[llength $through]} { lappend arguments -through [objects $through_kind $through] }
    lappend stage_arguments $label $arguments
}

# REPORT
puts "corner $corner, parasitics $parasitics, clk_core propagated"
set worst ""
set edge 0
foreach {label arguments} $stage_arguments {
    sta::redirect_string_begin
    set failed [catch {report_checks {*}$arguments -path_delay max -format full -digits 3} error]
    set text [sta::redirect_string_end]

    # The data path's first pin is the launching clock pin and its second the output that
    # starts the stage, so the start and end are pins even where the report names a macro.
    set pins {}
    set arrival_at [string first "data arrival time" $text]
    foreach {line pin} [regexp -all -inline -line {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) \(} [string range $text 0 $arrival_at]] {
        lappend pins $pin
    }
    set ok [expr {!$failed && $arrival_at >= 0 && [llength $pins] >= 2}]
    set ok [expr {$ok && [regexp {(-?[0-9.]+)\s+data arrival time} $text all arrival]}]
    set ok [expr {$ok && [regexp {(-?[0-9.]+)\s+data required time} $text all required]}]
    set ok [expr {$ok && [regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text all slack]}]
    if {!$ok} {
        puts "CONTEXT READ TIMING FAIL: no constrained path for the $label stage (edge $edge to [expr {$edge + 1}])"
        puts [string trim [expr {$failed ? $error : $text}]]
        exit 1
    }
    set start [lindex $pins 1]
    set end [lindex $pins end]
    incr edge
    puts [format "edge %d to %d, %s: %s -> %s, arrival %.3f ns, required %.3f ns, slack %.3f ns" \
        [expr {$edge - 1}] $edge $label $start $end $arrival $required $slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts "stages $edge, edges 0 to $edge of the read"
puts [format "FIGURE context_read_slack_%s_ns %.3f" $corner $worst]
if {$worst < 0} {
    puts "CONTEXT READ TIMING FAIL"
    exit 1
}
puts "CONTEXT READ TIMING PASS"
