source flow/brno_rrx/chip.tcl
set ::clock_tree_built 1
load_stage 6_setup $chip_sdc
set_propagated_clock [all_clocks]

# FILL
# The pin-escape keep-outs of the floorplan span only the banks' width, so each bank's east
# end leaves row stubs of one site against the core's edge. A fill cell alone there draws a
# pSD tap of 0.22 um2, under pSD.k's minimum area, so rows shorter than four sites get none.
set stubs 0
foreach row [[block] getRows] {
    if {[$row getSiteCount] < 4} {
        odb::dbRow_destroy $row
        incr stubs
    }
}
puts "FILL $stubs row stubs of under four sites left without fill"

# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement $fill_cells
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 7_finish
write_def $build/7_finish.def

# EXTRACTION AND FINAL TIMING
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/7_finish.spef
read_spef $build/7_finish.spef
report_stage 7_finish

# GDS
# The platform's layer file lists no LEFs, and KLayout finds them from the DEF's folder, so a
# copy with absolute LEF paths goes beside the DEF.
set file [open $platform/sg13g2.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef [list $tech_lef $cell_lef [sram_lef $context_sram] [sram_lef $frame_sram] \
    [dict get $io_view lef] $bondpad_lef [dict get $lane_view lef]] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
regsub {<map-file>.*?</map-file>} $technology "<map-file>$platform/sg13g2.map</map-file>" technology
# KLayout would also read every LEF in the DEF's folder, where the planned lane's abstract
# (rrx_lane_abstract.lef) stands beside the lane's own view, and stop on the duplicate macro.
regsub {<read-lef-with-def>true</read-lef-with-def>} $technology {<read-lef-with-def>false</read-lef-with-def>} technology
set file [open $build/sg13g2.lyt w]
puts -nonewline $file $technology
close $file

# The SRAMs' GDS holds some bit-cell wrappers without shapes, which the merge would
# otherwise report as missing cells.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set cell_gds [list $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds [sram_gds $context_sram] [sram_gds $frame_sram] \
    $io_root/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds $lane_view_prefix.gds]
exec klayout -zz -rd design_name=$level -rd in_def=$build/7_finish.def -rd "in_files=$cell_gds" \
    -rd seal_file= -rd layer_map= -rd out_file=$build/7_finish_cells.gds -rd tech_file=$build/sg13g2.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# SEAL RING AND FILL
# The kit's scripts need its KLayout technology, and the seal ring takes the whole die.
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set scripts $::env(KLAYOUT_PATH)/tech/scripts
set die [ord::get_die_area]
exec klayout -n sg13g2 -zz -rd input=$build/7_finish_cells.gds -rd output=$build/7_finish_seal.gds \
    -rd width=[expr {[lindex $die 2] - [lindex $die 0]}] -rd height=[expr {[lindex $die 3] - [lindex $die 1]}] \
    -r $scripts/sealring.py >@ stdout 2>@ stderr

# Activ, GatPoly and Metal1 to Metal5 are filled by our own script, because the kit's Activ and
# GatPoly step ran for over 27 minutes on a die of this size. The kit's filler then adds only
# TopMetal1 and TopMetal2.
exec klayout -b -r flow/common/fill.py -rd input=$build/7_finish_seal.gds -rd output=$build/7_finish_fill.gds \
    >@ stdout 2>@ stderr
exec klayout -n sg13g2 -zz -rd output_file=$build/$level.gds -rd no_activ -rd no_metal \
    -r $scripts/filler.py $build/7_finish_fill.gds >@ stdout 2>@ stderr
puts "GDS $build/$level.gds"
