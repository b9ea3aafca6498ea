# Trial outside the flow (runs/layout_run12.rst, section Detailed routing): hold buffers by the pins that they
# drive, and the standard-cell share of the core outside the macros.
# usage: DB=build/rge/5_1_grt.odb openroad -no_init -exit runs/trials/hold_sinks.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set kind {}
set total 0
set area_all 0.0
set area_hold 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set a [expr {[$m getWidth] * double([$m getHeight]) / $dbu / $dbu}]
  if {[$m isBlock]} { set macro_area [expr {[info exists macro_area] ? $macro_area + $a : $a}]; continue }
  set area_all [expr {$area_all + $a}]
  if {![string match hold* [$inst getName]]} continue
  incr total
  set area_hold [expr {$area_hold + $a}]
  # output net's sinks
  set k other
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set names {}
    foreach s [$net getITerms] {
      if {[$s isOutputSignal]} continue
      set sm [[$s getInst] getMaster]
      set pin [[$s getMTerm] getName]
      if {[$sm isBlock]} { lappend names macro } elseif {[string match hold* [[$s getInst] getName]]} { lappend names hold } else { lappend names $pin }
    }
    set k [join [lsort -unique $names] +]
  }
  if {![info exists kind($k)]} { set kind($k) 0 }
  incr kind($k)
}
puts "hold buffers $total, area [format %.1f $area_hold] um2; all std cells [format %.1f $area_all] um2; macros [format %.1f $macro_area] um2"
set ca [expr {([$core xMax]-[$core xMin]) * double([$core yMax]-[$core yMin]) / $dbu / $dbu}]
puts "core [format %.1f $ca] um2, std-cell share of the core outside macros [format %.3f [expr {$area_all / ($ca - $macro_area)}]]"
foreach k [lsort [array names kind]] { puts "sinks $k: $kind($k)" }
