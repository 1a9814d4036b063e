# Insertion delay and skew of clk_core across both levels, at one corner: the chip's own
# registers and SRAMs from the database, and each lane's registers as the arrival at its clock
# pin plus the insertion delay of its view. The port budgets count from the mean register
# arrival on both sides, so each lane's mean must lie within the setup uncertainty of the chip's.
source flow/brno_rrx/chip.tcl
foreach name {DB CORNER} {
    if {![info exists ::env($name)]} {
        puts "CLOCK TREE FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
if {![file exists $::env(DB)]} {
    puts "CLOCK TREE FAIL: no database $::env(DB)"
    exit 1
}

# DATABASE, ONE CORNER
set ::clock_tree_built 1
read_db $::env(DB)
read_libs [list $corner]
set_level_dont_use
read_sdc $chip_sdc
set_level_rc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc summary {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# CHIP REGISTERS AND SRAMS
# Case analysis does not count in all_registers, so the registers of the other clocks show up
# on clk_core through the test clock muxes and are taken out by name.
set other [dict create]
foreach clock {clk_sample clk_ring clk_half} {
    foreach register [all_registers -clock $clock -edge_triggered] { dict set other [get_full_name $register] 1 }
}
set registers {}
foreach register [all_registers -rise_clock clk_core -edge_triggered] {
    if {[dict exists $other [get_full_name $register]]} continue
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $pin]} { lappend registers [arrival $pin] }
}
set srams {}
foreach pin [get_pins -quiet -hierarchical */A_CLK] { lappend srams [arrival $pin] }
if {![llength $registers]} {
    puts "CLOCK TREE FAIL: no clk_core register found"
    exit 1
}
lassign [summary $registers] register_min register_mean register_max

# LANES
set view_file [dict get $lane_view lib $corner]
set file [open $view_file]
set view [read $file]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);} $view all rise fall]} {
    puts "CLOCK TREE FAIL: no max_clock_tree_path arc in $view_file"
    exit 1
}
set insertion [expr {($rise + $fall) / 2}]
set lanes [get_cells -quiet -filter "ref_name == rrx_lane" *]
if {![llength $lanes]} {
    puts "CLOCK TREE FAIL: no rrx_lane instance"
    exit 1
}

# REPORT
puts "corner $corner, parasitics $parasitics"
puts [format "chip registers %d: insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" [llength $registers] \
    $register_min $register_max $register_mean [expr {$register_max - $register_min}]]
if {[llength $srams]} {
    lassign [summary $srams] sram_min sram_mean sram_max
    puts [format "SRAM clock pins %d: %.3f to %.3f ns" [llength $srams] $sram_min $sram_max]
}
set window_min $register_min
set window_max $register_max
set failed 0
# The views are characterised at the clock slew in lane_clock_slew. A pin that sees a slower
# edge than that by more than 0.05 ns has a later insertion than its view gives.
set view_slew [dict get $lane_clock_slew $corner]
foreach lane $lanes {
    set pin [get_pins [get_full_name $lane]/clk]
    set pin_arrival [arrival $pin]
    set lane_mean [expr {$pin_arrival + $insertion}]
    set offset [expr {$lane_mean - $register_mean}]
    set window_min [expr {min($window_min, $lane_mean)}]
    set window_max [expr {max($window_max, $lane_mean)}]
    set verdict [expr {abs($offset) <= 0.25 ? "within" : "outside"}]
    if {$verdict eq "outside"} { set failed 1 }
    puts [format "%s: clock pin %.3f ns + view insertion %.3f ns = %.3f ns, %+.3f ns from the chip's mean, %s 0.25 ns" \
        [get_full_name $lane] $pin_arrival $insertion $lane_mean $offset $verdict]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set verdict [expr {$slew <= $view_slew + 0.05 ? "within" : "outside"}]
    if {$verdict eq "outside"} { set failed 1 }
    puts [format "%s: clock pin slew %.3f ns, views characterised at %.3f ns, %s 0.05 ns above it" \
        [get_full_name $lane] $slew $view_slew $verdict]
}
puts [format "FIGURE clock_insertion_%s_ns %.3f" $corner $register_mean]
puts [format "FIGURE clock_window_%s_ns %.3f" $corner [expr {$window_max - $window_min}]]
if {$failed} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
