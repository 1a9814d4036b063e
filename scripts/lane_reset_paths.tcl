# Setup slack of each lane's reset release into its rst_n pin, at one corner, on the finished
# chip with sign-off's parasitics of that corner
source flow/brno_rrx/chip.tcl
foreach name {DB CORNER SPEF} {
    if {![info exists ::env($name)] || ($name ne "CORNER" && ![file exists $::env($name)])} {
        puts "LANE RESET PATHS FAIL: $name is not set or its file is missing"
        exit 1
    }
}
set corner $::env(CORNER)

set ::clock_tree_built 1
read_db $::env(DB)
read_libs [list $corner]
set_level_dont_use
read_sdc $chip_sdc
set_level_rc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set lanes [get_cells -quiet -filter "ref_name == rrx_lane" *]
if {[llength $lanes] != 3} {
    puts "LANE RESET PATHS FAIL: found [llength $lanes] rrx_lane instances"
    exit 1
}
foreach lane $lanes {
    set pin [get_pins [get_full_name $lane]/rst_n]
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts "LANE RESET PATHS FAIL: no path to [get_full_name $pin]"
        exit 1
    }
    puts [format "%s: slack %.3f ns at %s, from %s" [get_full_name $pin] [get_property $path slack] $corner \
        [get_full_name [get_property $path startpoint]]]
    report_checks -to $pin -path_delay max -fields {slew cap fanout} -digits 3
}
