#!/usr/bin/env tclsh

set root [file normalize [file join [file dirname [info script]] ..]]
set table_file [file join $root pads brno_rrx_pads.tsv]
if {[llength $argv] > 0} {
    set table_file [lindex $argv 0]
}
set out_root $root
if {[llength $argv] > 1} {
    set out_root [file normalize [lindex $argv 1]]
}

set generated_by "scripts/gen_pads.tcl from pads/brno_rrx_pads.tsv"

# Pad counts of the specification, by cell kind
array set expected {
    total  80
    edge   20
    signal 34
    VDD    12
    VSS    12
    IOVDD  11
    IOVSS  11
}

set edges {south west north east}
array set row_name {south IO_SOUTH west IO_WEST north IO_NORTH east IO_EAST}
array set supply_kind {
    sg13g2_IOPadVdd   VDD
    sg13g2_IOPadVss   VSS
    sg13g2_IOPadIOVdd IOVDD
    sg13g2_IOPadIOVss IOVSS
}
set input_cells {sg13g2_IOPadIn}
set output_cells {sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA}

set errors {}
proc fail {message} {
    lappend ::errors $message
}

# READ THE TABLE
set handle [open $table_file r]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

if {[lindex $lines 0] ne "edge\tposition\tinstance\tcell\tport"} {
    fail "header is not edge, position, instance, cell, port"
}

set rows {}
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        fail "line $line_number: [llength $fields] fields"
        continue
    }
    lassign $fields edge position instance cell port
    if {$edge ni $edges} {
        fail "line $line_number: unknown edge $edge"
        continue
    }
    if {![string is integer -strict $position] || $position < 0 || $position >= $expected(edge)} {
        fail "line $line_number: position $position outside 0 to [expr {$expected(edge) - 1}]"
        continue
    }
    lappend rows [list $edge $position $instance $cell $port]
}

# CHECK THE TABLE
array set edge_count {}
array set kind_count {signal 0 VDD 0 VSS 0 IOVDD 0 IOVSS 0}
array set taken {}
array set bits {}
array set direction {}
set port_order {}

foreach row $rows {
    lassign $row edge position instance cell port
    incr edge_count($edge)
    if {[info exists taken($edge,$position)]} {
        fail "$edge position $position holds both $taken($edge,$position) and $instance"
    }
    set taken($edge,$position) $instance
    if {[info exists taken(instance,$instance)]} {
        fail "instance $instance appears twice"
    }
    set taken(instance,$instance) 1
    if {![regexp {^[a-z][a-z0-9_]*$} $instance]} {
        fail "instance name $instance is not a plain identifier"
    }

    if {[info exists supply_kind($cell)]} {
        incr kind_count($supply_kind($cell))
        if {$port ne "-"} {
            fail "$instance: supply pad $cell names port $port"
        }
        continue
    }
    if {$cell in $input_cells} {
        set dir input
    } elseif {$cell in $output_cells} {
        set dir output
    } else {
        fail "$instance: unknown pad cell $cell"
        continue
    }
    incr kind_count(signal)

    if {[regexp {^([a-z][a-z0-9_]*)\[([0-9]+)\]$} $port -> name index]} {
    } elseif {[regexp {^[a-z][a-z0-9_]*$} $port]} {
        set name $port
        set index ""
    } else {
        fail "$instance: port $port is not a name or a bit of a bus"
        continue
    }
    if {$name ni $port_order} {
        lappend port_order $name
        set direction($name) $dir
        set bits($name) {}
    } elseif {$direction($name) ne $dir} {
        fail "$instance: $port is $dir here and $direction($name) on another pad"
    }
    if {$index in $bits($name)} {
        fail "$instance: $port has a second pad"
    }
    lappend bits($name) $index
}

foreach edge $edges {
    if {![info exists edge_count($edge)] || $edge_count($edge) != $expected(edge)} {
        fail "$edge edge holds [expr {[info exists edge_count($edge)] ? $edge_count($edge) : 0}] pads, not $expected(edge)"
    }
}
if {[llength $rows] != $expected(total)} {
    fail "table holds [llength $rows] pads, not $expected(total)"
}
foreach kind {signal VDD VSS IOVDD IOVSS} {
    if {$kind_count($kind) != $expected($kind)} {
        fail "table holds $kind_count($kind) $kind pads, not $expected($kind)"
    }
}

# A bus is [width-1:0] with every bit on one pad, a scalar has one pad
array set width {}
foreach name $port_order {
    set indices $bits($name)
    if {$indices eq "{}"} {
        set width($name) 0
        continue
    }
    if {"" in $indices} {
        fail "$name is used both as a scalar and as a bus"
        continue
    }
    set width($name) [llength $indices]
    if {[lsort -integer $indices] ne [lsort -integer [lsort -unique -integer $indices]] ||
        [lindex [lsort -integer $indices] end] != $width($name) - 1} {
        fail "$name has bits [lsort -integer $indices], not 0 to [expr {$width($name) - 1}]"
    }
}

if {[llength $errors]} {
    foreach message $errors {
        puts stderr "gen_pads: $message"
    }
    exit 1
}

# Rows by edge in table order
array set edge_rows {}
foreach edge $edges {
    set edge_rows($edge) {}
}
foreach row $rows {
    lappend edge_rows([lindex $row 0]) $row
}
foreach edge $edges {
    set edge_rows($edge) [lsort -integer -index 1 $edge_rows($edge)]
}

proc range_of {name} {
    if {$::width($name) == 0} {
        return ""
    }
    return "\[[expr {$::width($name) - 1}]:0\]"
}

proc core_net {port} {
    if {[regexp {^([a-z0-9_]+)\[([0-9]+)\]$} $port -> name index]} {
        return "${name}_core\[$index\]"
    }
    return "${port}_core"
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    puts "gen_pads: wrote $path"
}

# CHIP TOP
set v ""
append v "// Chip top with the pad ring and the core, generated by $generated_by.\n"
append v "module brno_rrx (\n"
set declarations {}
foreach name $port_order {
    set range [range_of $name]
    lappend declarations [format "  %-6s wire %-6s %s" $direction($name) $range $name]
}
append v [join $declarations ",\n"] "\n"
append v ");\n\n"

append v "  // CORE SIDE OF THE PADS\n"
foreach name $port_order {
    append v [format "  wire %-6s %s_core;\n" [range_of $name] $name]
}

foreach edge $edges {
    append v "\n  // [string toupper $edge] EDGE\n"
    foreach row $edge_rows($edge) {
        lassign $row edge position instance cell port
        if {[info exists supply_kind($cell)]} {
            append v "  (* keep *)\n"
            append v "  $cell $instance ();\n"
        } elseif {$cell in $input_cells} {
            append v "  $cell $instance (\n"
            append v "    .pad($port),\n"
            append v "    .p2c([core_net $port])\n"
            append v "  );\n"
        } else {
            append v "  $cell $instance (\n"
            append v "    .pad($port),\n"
            append v "    .c2p([core_net $port])\n"
            append v "  );\n"
        }
    }
}

append v "\n  // CORE\n"
append v "  brno_rrx_core u_core (\n"
set connections [lmap name $port_order {format "    .%s(%s_core)" $name $name}]
append v [join $connections ",\n"] "\n"
append v "  );\n\n"
append v "endmodule\n"
write_file [file join $out_root rtl chip brno_rrx.v] $v

# PAD PLACEMENT
set t ""
append t "# Generated by $generated_by.\n\n"
append t "# SUPPLY NETS OF THE RING\n"
append t "add_global_connection -net VDD -pin_pattern {^vdd\$} -power\n"
append t "add_global_connection -net VSS -pin_pattern {^vss\$} -ground\n"
append t "add_global_connection -net IOVDD -pin_pattern {^iovdd\$} -power\n"
append t "add_global_connection -net IOVSS -pin_pattern {^iovss\$} -ground\n\n"
append t "# IO SITES\n"
append t "set pad_length 180\n"
append t "set pad_width 80\n"
append t "set bondpad_size 70\n"
append t "set sealring_offset 70\n"
append t "make_fake_io_site -name IOLibSite -width 1 -height \$pad_length\n"
append t "make_fake_io_site -name IOLibCSite -width \$pad_length -height \$pad_length\n"
append t "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \\\n"
append t "  -offset \[expr {\$bondpad_size + \$sealring_offset}\]\n\n"
append t "# Every edge holds $expected(edge) pads at one pitch between its corner cells, the gap split evenly\n"
append t "# at both ends. Locations are the pad's lower edge along the row, rounded to the 1 um IO site.\n"
append t "set die \[ord::get_die_area\]\n"
append t "set row_start \[expr {\$bondpad_size + \$sealring_offset + \$pad_length}\]\n"
append t "set pad_pitch \[expr {(\[lindex \$die 2\] - \[lindex \$die 0\] - 2 * \$row_start) / $expected(edge).0}\]\n"
append t "proc pad_location {index} {\n"
append t "  return \[expr {round(\$::row_start + (\$::pad_pitch - \$::pad_width) / 2.0 + \$index * \$::pad_pitch)}\]\n"
append t "}\n"
append t "puts \"pads: pitch \[format %.2f \$pad_pitch\] um\"\n"
foreach edge $edges {
    append t "\n# [string toupper $edge] EDGE\n"
    foreach row $edge_rows($edge) {
        lassign $row edge position instance cell port
        append t "place_pad -row $row_name($edge) -location \[pad_location $position\] $instance\n"
    }
}
append t "\n# CORNERS AND FILLERS\n"
append t "place_corners sg13g2_Corner\n"
set fillers "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"
foreach edge $edges {
    append t "place_io_fill -row $row_name($edge) $fillers\n"
}
append t "connect_by_abutment\n\n"
append t "# BOND PADS\n"
append t "place_bondpad -bond bondpad_70x70 pad_* -offset \[list 5.0 -\$bondpad_size\]\n"
append t "remove_io_rows\n"
write_file [file join $out_root flow brno_rrx pads.tcl] $t

# CONNECTIVITY PROPERTIES
set s ""
append s "// Pad ring connectivity properties, generated by $generated_by.\n"
append s "module pad_connectivity (\n"
set declarations {}
foreach name $port_order {
    if {$direction($name) eq "input"} {
        lappend declarations [format "  input wire %-6s %s" [range_of $name] $name]
    }
}
append s [join $declarations ",\n"] "\n"
append s ");\n\n"
foreach name $port_order {
    if {$direction($name) eq "output"} {
        append s [format "  wire %-6s %s;\n" [range_of $name] $name]
    }
}
append s "\n  brno_rrx dut (\n"
set connections [lmap name $port_order {format "    .%s(%s)" $name $name}]
append s [join $connections ",\n"] "\n"
append s "  );\n\n"
append s "  // Each signal pad joins its chip port on the pad side and the core port of the same name on the\n"
append s "  // core side. The core's outputs are free in the proof, so an output holds only if the value\n"
append s "  // really flows from the core to the port, and an input only if it flows from the port to the core.\n"
append s "  always @* begin\n"
foreach edge $edges {
    foreach row $edge_rows($edge) {
        lassign $row edge position instance cell port
        if {[info exists supply_kind($cell)]} {
            continue
        }
        set core_pin "dut.u_core.$port"
        if {$cell in $input_cells} {
            set core_side "dut.$instance.p2c"
        } else {
            set core_side "dut.$instance.c2p"
        }
        append s "    ${instance}_pad: assert (dut.$instance.pad == $port);\n"
        append s "    ${instance}_core: assert ($core_side == $core_pin);\n"
        if {$cell in $input_cells} {
            append s "    ${instance}_in: assert ($core_pin == $port);\n"
        } else {
            append s "    ${instance}_out: assert ($port == $core_pin);\n"
        }
    }
}
append s "  end\n\n"
append s "endmodule\n"
write_file [file join $out_root tests formal pad_connectivity.sv] $s

# PROOF SCRIPT
set b ""
append b "# Generated by $generated_by.\n"
append b "# Run from the repository root: sby -f -d build/brno_rrx/formal/pad_connectivity tests/formal/pad_connectivity.sby\n\n"
append b "\[options\]\n"
append b "mode prove\n\n"
append b "\[engines\]\n"
append b "smtbmc yices\n\n"
append b "\[script\]\n"
append b "# pad counts of the specification, on the chip top with its hierarchy\n"
append b "read_verilog -lib sg13g2_io.v brno_rrx_core_ports.v\n"
append b "read_verilog brno_rrx.v\n"
append b "hierarchy -top brno_rrx\n"
append b "select -assert-count $expected(total) brno_rrx/t:sg13g2_IOPad*\n"
set signal_patterns [join [lmap cell [concat $input_cells $output_cells] {expr {"brno_rrx/t:$cell"}}] " "]
append b "select -assert-count $expected(signal) $signal_patterns\n"
foreach cell {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    append b "select -assert-count $expected($supply_kind($cell)) brno_rrx/t:$cell\n"
}
append b "\n# one pad of the table's cell at each instance\n"
foreach edge $edges {
    foreach row $edge_rows($edge) {
        lassign $row edge position instance cell port
        append b "select -assert-count 1 brno_rrx/$instance brno_rrx/t:$cell %i\n"
    }
}
append b "\n# the chip's ports, each on the core with its direction\n"
append b "select -assert-count [llength $port_order] brno_rrx/x:*\n"
append b "select -assert-count [llength $port_order] =brno_rrx_core/x:*\n"
foreach name $port_order {
    set kind [expr {$direction($name) eq "input" ? "i" : "o"}]
    append b "select -assert-count 1 =brno_rrx_core/$kind:$name\n"
}
append b "\n# connectivity properties, the core a box of ports with its outputs free\n"
append b "design -reset\n"
append b "read_slang sg13g2_io.v brno_rrx_core_ports.v brno_rrx.v pad_connectivity.sv --top pad_connectivity\n"
append b "hierarchy -top pad_connectivity\n"
append b "flatten\n"
append b "setundef -undriven -anyseq\n"
append b "prep -top pad_connectivity\n\n"
append b "\[files\]\n"
append b "build/brno_rrx/formal/sg13g2_io.v\n"
append b "build/brno_rrx/formal/brno_rrx_core_ports.v\n"
append b "rtl/chip/brno_rrx.v\n"
append b "tests/formal/pad_connectivity.sv\n"
write_file [file join $out_root tests formal pad_connectivity.sby] $b

puts "gen_pads: [llength $rows] pads, [llength $port_order] ports, pad pitch set by the die"
