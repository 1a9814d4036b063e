# Writes the outline of every placed instance of a database as "kind x0 y0 x1 y1" lines (um).
read_db $::env(ODB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  set name [$master getName]
  if {[string match PAD* $class] || $class eq "COVER"} {
    set kind pad
  } elseif {[string match RM_IHPSG13* $name]} {
    set kind sram
  } elseif {$class eq "BLOCK"} {
    set kind block
  } elseif {[string match *fill* [string tolower $name]] || [string match *tap* [string tolower $name]]} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
