#!/usr/bin/env tclsh

lassign $argv ports_file out_prefix

# PLANNED LANE
# The lane's size and pin edge of the first floorplan. Its timing is the lane's own port
# budget: outputs arrive 5.26 ns after the clock pin and inputs are needed 5.26 ns before
# the next edge, which leaves the chip side its 3.0 ns.
set width 805.0
set height 630.0
set pin_pitch 1.44
set pin_east [expr {$width - 20.16}]
set pin_depth 0.8
set pin_half_width 0.1
set output_delay 5.26
set input_setup 5.26
set strap_width 2.2
set strap_pitch 100.0
set strap_offset 25.0

# PORTS
set ports {}
set handle [open $ports_file r]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
        lappend ports [list $name $direction $msb $lsb]
    }
}
close $handle
if {![llength $ports]} {
    error "no ports in $ports_file"
}

set pins {}
foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
        lappend pins [list $name $direction $name]
        continue
    }
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend pins [list "$name\[$bit\]" $direction $name]
    }
}

# LEF
set lef ""
append lef "VERSION 5.7 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
append lef "MACRO rrx_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
append lef [format "  SIZE %.3f BY %.3f ;\n" $width $height]
append lef "  SYMMETRY X Y ;\n"
set index 0
foreach pin $pins {
    lassign $pin name direction
    set x [expr {$pin_east - $index * $pin_pitch}]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    append lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n"
    append lef "    PORT\n      LAYER Metal2 ;\n"
    append lef [format "        RECT %.3f 0.000 %.3f %.3f ;\n" [expr {$x - $pin_half_width}] [expr {$x + $pin_half_width}] $pin_depth]
    append lef "    END\n  END $name\n"
    incr index
}

# The lane's grid ends in TopMetal1 straps across its height, VDD and VSS in turn.
foreach {net use first} {VDD POWER 0 VSS GROUND 1} {
    append lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;\n"
    for {set x [expr {$strap_offset + $first * $strap_pitch / 2}]} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
        append lef [format "        RECT %.3f 0.000 %.3f %.3f ;\n" $x [expr {$x + $strap_width}] $height]
    }
    append lef "    END\n  END $net\n"
}

# Signals inside the lane use Metal1 to Metal5, so all five are blocked above the pin strip.
append lef "  OBS\n"
append lef [format "    LAYER Metal1 ;\n      RECT 0.000 0.000 %.3f %.3f ;\n" $width $height]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    append lef [format "    LAYER %s ;\n      RECT 0.000 %.3f %.3f %.3f ;\n" $layer [expr {$pin_depth + 0.6}] $width $height]
}
append lef "  END\nEND rrx_lane\n\nEND LIBRARY\n"

set handle [open $out_prefix.lef w]
puts -nonewline $handle $lef
close $handle

# LIBERTY
set lib ""
append lib "library (rrx_lane_abstract) \{\n"
append lib "  delay_model : table_lookup;\n  time_unit : \"1ns\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n"
append lib "  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1nW\";\n  capacitive_load_unit (1,pf);\n"
append lib "  nom_process : 1;\n  nom_voltage : 1.08;\n  nom_temperature : 125;\n"
append lib "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n"
append lib "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n"
append lib "  slew_lower_threshold_pct_rise : 20;\n  slew_upper_threshold_pct_rise : 80;\n"
append lib "  slew_lower_threshold_pct_fall : 20;\n  slew_upper_threshold_pct_fall : 80;\n"
append lib "  default_max_transition : 1.0;\n  voltage_map (VDD, 1.08);\n  voltage_map (VSS, 0.0);\n"
set widths {}
foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb ne "" && [expr {$msb - $lsb + 1}] ni $widths} { lappend widths [expr {$msb - $lsb + 1}] }
}
foreach bits $widths {
    append lib "  type (bus_$bits) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : $bits;\n"
    append lib "    bit_from : [expr {$bits - 1}];\n    bit_to : 0;\n    downto : true;\n  \}\n"
}
append lib "  cell (rrx_lane) \{\n    area : [expr {$width * $height}];\n    interface_timing : true;\n    dont_touch : true;\n    dont_use : true;\n"
append lib "    pg_pin (VDD) \{\n      pg_type : primary_power;\n      voltage_name : VDD;\n    \}\n"
append lib "    pg_pin (VSS) \{\n      pg_type : primary_ground;\n      voltage_name : VSS;\n    \}\n"
foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
        append lib "    pin ($name) \{\n"
    } else {
        append lib "    bus ($name) \{\n      bus_type : bus_[expr {$msb - $lsb + 1}];\n"
    }
    append lib "      direction : $direction;\n"
    if {$name eq "clk"} {
        append lib "      clock : true;\n      capacitance : 0.02;\n    \}\n"
        continue
    }
    if {$direction eq "input"} {
        append lib "      capacitance : 0.005;\n"
        foreach {kind value} [list setup_rising $input_setup hold_rising 0.0] {
            append lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : $kind;\n"
            append lib "        rise_constraint (scalar) \{ values (\"$value\"); \}\n"
            append lib "        fall_constraint (scalar) \{ values (\"$value\"); \}\n      \}\n"
        }
    } else {
        append lib "      max_capacitance : 0.2;\n"
        append lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n"
        foreach table {cell_rise cell_fall} {
            append lib "        $table (scalar) \{ values (\"$output_delay\"); \}\n"
        }
        foreach table {rise_transition fall_transition} {
            append lib "        $table (scalar) \{ values (\"0.2\"); \}\n"
        }
        append lib "      \}\n"
    }
    append lib "    \}\n"
}
append lib "  \}\n\}\n"

set handle [open $out_prefix.lib w]
puts -nonewline $handle $lib
close $handle
puts "lane abstract: [llength $pins] pins, [format %.0f $width] x [format %.0f $height] um, $out_prefix.lef and .lib"
