# usage: ODB=... BOXES=... openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# macros, registers, buffers and the rest
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    set kind buffer
  } elseif {[string match TAP* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
