source flow/common/openroad.tcl
level_setup rrx_lane RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(CORNER)

# PARASITICS OF THE CORNER
# The platform has one extraction model. Each view reads the finish stage's nominal extraction
# with its capacitance scaled as sign-off times the corners (x1.12 at slow, x0.88 at fast; the
# chip's ECO scales its own extraction the same way). The views of releases 1.0 and 1.1 read the
# nominal file at every corner: at slow, the lane's rst_n setup constraint was then 1.507 ns,
# against 1.586 ns with the slow corner's capacitance.
set scale [dict get {slow 1.12 typical 1 fast 0.88} $corner]
set file [open $build/7_finish.spef]
set text [read $file]
close $file
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
    error "no *C_UNIT 1 PF line in $build/7_finish.spef"
}
set file [open $build/views_$corner.spef w]
puts -nonewline $file $scaled
close $file

# One corner in this session
set ::clock_tree_built 1
set ::timing_views 1
read_db $build/7_finish.odb
read_libs [list $corner]
set_level_dont_use
read_sdc constraints/rrx_lane_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/views_$corner.spef

# INPUT SLEW OF THE SLOW VIEW
# write_timing_model gives each input a scalar setup and hold constraint, taken at the slew
# that the constraints give the port (the lane's own constraints drive each data input from
# an sg13g2_buf_4 with no wire, and a driving cell overrides set_input_transition, so in the
# views' session this script sets the drive instead), so a view cannot follow
# the slew that the chip delivers. In the flat timing of brno_rrx_signoff_6, lane 0's rst_n
# arrived with a 0.861 ns slew, and the lane's first fanout buffer (sg13g2_buf_1) took 1.027 ns
# where the view had assumed a sharp edge: lane 0's reset recovery read -0.115 ns flat against
# +0.256 ns at the view's pin, and 179 of the three lanes' input pins were over 0.4 ns at slow.
# At 0.6 ns, rst_n's setup constraint at slow is 1.736 ns, against 1.586 ns from the buffer.
# The slow view is therefore characterised at an input slew of view_input_slew on every data
# input, and each input pin but the clock gets that as its max_transition, so that the chip's
# repair keeps the slew at a lane pin within what the view was written for. A slower input edge
# delays the data inside the lane, so at slow the setup constraint is taken at its largest
# allowed value. The typical and fast views keep the buffer's sharp edge, at which a hold
# constraint is largest; their setup margins at the chip are over 3 ns.
set view_input_slew 0.6
set inputs [get_ports -filter "direction == input"]
set data_inputs {}
foreach port $inputs {
    if {[get_full_name $port] ne "clk"} { lappend data_inputs $port }
}
if {$corner eq "slow"} {
    set_input_transition $view_input_slew $data_inputs
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}

# CLOCK EDGE
# The chip's tree brings the lane's clock with a slew of its own, about 0.4 ns at slow, and a
# view written with a sharp edge at clk reads the lane's insertion delay and its inputs' setup
# constraints optimistically. Each view is characterised at the slew that the routed chip gives
# the lanes' clk pins at its corner. The pin keeps no driving cell, because write_timing_model
# would add that cell's delay to every arc.
set_input_transition [dict get $lane_clock_slew $corner] [get_ports clk]

set lib $build/rrx_lane_$corner.lib
write_timing_model -library_name rrx_lane_$corner -cell_name rrx_lane $lib

if {$corner eq "slow"} {
    # max_transition on each data input pin of the view, bus bits included, after the pin's
    # direction line
    set names {}
    foreach port $data_inputs { lappend names [get_full_name $port] }
    set file [open $lib]
    set text [read $file]
    close $file
    set out {}
    set group ""
    set added 0
    foreach line [split $text \n] {
        append out $line \n
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> group]} continue
        if {[regexp {^(\s*)direction : input;} $line -> indent] && $group ne ""} {
            if {[lsearch -exact $names $group] >= 0} {
                append out "${indent}max_transition : $view_input_slew;\n"
                incr added
            }
            set group ""
        }
    }
    if {$added != [llength $names]} {
        error "max_transition written on $added pins of $lib, which has [llength $names] data inputs"
    }
    set file [open $lib w]
    puts -nonewline $file [string trimright $out \n]\n
    close $file
    puts "VIEWS max_transition $view_input_slew on the $added data input pins of $lib"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/rrx_lane.lef
}
