source flow/common/openroad.tcl
level_setup rrx_lane RM_IHPSG13_1P_256x64_c2_bm_bist
read_views
read_level $build/1_synth.v constraints/rrx_lane_func.sdc
set_level_rc

# DIE AND CORE
# The lane is as wide as its traceback SRAM plus a 10.24 um margin at each end, and
# 630 um tall. The core keeps 21 sites and 3 rows from the die edge.
set sram [lindex [macro_instances] 0]
set sram_width [microns [[$sram getMaster] getWidth]]
set sram_height [microns [[$sram getMaster] getHeight]]
set die_width [expr {$sram_width + 2 * 10.24}]
set die_height 630.0
set core_x [expr {21 * 0.48}]
set core_y [expr {3 * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
make_level_tracks

# ABC's buffers go before placement, and repair sizes the nets again.
remove_buffers

# SRAM
# Along the north edge of the core, centred, R0 so that its pin edge faces the logic
# below. Its bottom sits on a row boundary, so that the keep-out cuts whole rows.
set core [[block] getCoreArea]
set core_top [microns [$core yMax]]
set rows_below [expr {int(floor(($core_top - $sram_height - $core_y) / $row_height))}]
set sram_x [expr {($die_width - $sram_width) / 2}]
set sram_y [expr {$core_y + $rows_below * $row_height}]
$sram setOrient R0
$sram setLocation [dbu $sram_x] [dbu $sram_y]
$sram setPlacementStatus FIRM

# Keep-out: 11.34 um (three rows) under the pin edge for the SRAM's 346 pin escapes,
# and no cells beside it.
set keepout_below [expr {3 * $row_height}]
cut_rows -halo_width_x 10.0 -halo_width_y $keepout_below
odb::dbBlockage_create [block] [dbu $core_x] [dbu [expr {$sram_y - $keepout_below}]] \
    [dbu [expr {$die_width - $core_x}]] [dbu $core_top]

# PINS
# Every signal port sits on Metal2 along the east end of the south edge, three tracks
# apart, in groups by interface from east to west, with the clock between the context
# write and read buses.
set groups {
    {rst_n scan_mode scan_en scan_in* scan_out*}
    {ctx_slot* ctx_save ctx_restore ctx_new ctx_req ctx_we ctx_word* ctx_done}
    {ctx_wdata*}
    {clk}
    {ctx_rvalid ctx_rword*}
    {ctx_rdata*}
    {freeze_req frozen}
    {smp_valid smp_i* smp_q*}
    {bit_valid bit_data bit_end pol_flip}
}
set ordered {}
foreach group $groups {
    foreach pattern $group {
        set matches {}
        foreach term [signal_ports] {
            if {[string match $pattern [$term getName]]} { lappend matches [$term getName] }
        }
        lappend ordered {*}[lsort -dictionary $matches]
    }
}
if {[llength $ordered] != [llength [signal_ports]]} {
    error "pin groups cover [llength $ordered] of [llength [signal_ports]] signal ports"
}
set pin_pitch [expr {3 * $track_pitch_x}]
set pin_east [expr {floor(($die_width - 20.0) / $track_pitch_x) * $track_pitch_x}]
set index 0
foreach name $ordered {
    set x [expr {$pin_east - $index * $pin_pitch}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0.4] -pin_size {0.2 0.8} -force_to_die_boundary
    incr index
}
puts "PINS [llength $ordered] from x [format %.2f $x] to [format %.2f $pin_east] um"

# SCAN FLOPS
# Swapped here because scan_replace crashes once the power grid exists. The chains are
# stitched by location after global placement.
set_dft_config -max_chains 2 -clock_mixing clock_mix
scan_replace

report_design_area
save_stage 2_floorplan
