yosys -import

source flow/common/settings.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rrx_lane"}]
file mkdir $build/reports
set slow_lib [cell_lib slow]
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

# READ
# Kit cells and the SRAM are black boxes. LANE_RTL_DIR reads a frozen copy of the lane
# RTL, and extra files (RTL_EXTRA) stand in for modules that are not written yet, both in
# development runs only.
read_liberty -lib $slow_lib
read_liberty -lib [sram_lib $sram slow]
set lane_rtl [expr {[info exists ::env(LANE_RTL_DIR)] ? $::env(LANE_RTL_DIR) : "rtl/lane"}]
set sources [lsort [glob -nocomplain $lane_rtl/*.v rtl/lib/*.v]]
if {[info exists ::env(RTL_EXTRA)]} { set sources [concat $sources $::env(RTL_EXTRA)] }
read_verilog -defer {*}$sources
hierarchy -check -top rrx_lane

# COARSE SYNTHESIS
# The lane is synthesized flat, so that ABC sees whole paths across module edges and
# the scan stitcher sees every register by location.
synth -top rrx_lane -flatten -booth -run :fine
opt -purge
synth -top rrx_lane -run fine:check

# Registers take the names of the signals they drive, so that paths read in RTL terms.
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
# Delay cells are kept for hold repair in placement and out of the mapping.
set dont_use {}
foreach cell [concat $dont_use_cells sg13g2_dlygate*] { lappend dont_use -dont_use $cell }
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
# ABC maps for the 6 ns of logic that a stage may hold. The rest of the 8.51 ns period goes
# to the scan mux, setup, uncertainty, derates and wires, which ABC does not see.
abc -D 6000 -liberty $slow_lib -constr $constraints {*}$dont_use
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# CHECKS AND REPORTS
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $slow_lib -liberty [sram_lib $sram slow]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
