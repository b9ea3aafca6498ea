# Trial outside the flow (runs/layout_run12.rst, section Scan order for run 13): the scan order of
# flow/scan_order.tcl on a tree database before its repair, with the hold slack of every scan input on the
# placement estimate before and after, and the hops below 5 ps by the clocks of their two registers.
# usage: DB=build/rge/4_2_tree.odb FLOW_HOME=... FLOW_VT="LVT RVT SLVT" FLOW_BUILD=build/rge \
#   openroad -no_init -exit runs/trials/scan_order_trial.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $::env(DB)
source flow/scan_order.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc si_hold {} {
  global block
  set worst 1e9; set below0 0; set below5 0; set n 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set s [get_property [sta::find_pin [string map {\\ {}} [$inst getName]]/SI] slack_min]
    if {$s eq "" || $s eq "INF"} continue
    incr n
    if {$s < $worst} { set worst $s }
    if {$s < 0} { incr below0 }
    if {$s < 5} { incr below5 }
  }
  return [format "SI pins %d, worst hold %.2f ps, below 0: %d, below 5 ps: %d" $n $worst $below0 $below5]
}
proc classify {label} {
  global block dbu
  set c(same) 0; set c(diff_later) 0; set c(diff_earlier) 0; set c(port) 0
  set hp 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set d [chain_driver $net]
    set di [$d getInst]
    lassign [$di getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set hp [expr {$hp + abs($x1-$x0) + abs($y1-$y0)}]
    set s [get_property [sta::find_pin [string map {\\ {}} [$inst getName]]/SI] slack_min]
    if {$s >= 5} continue
    if {![string match SDFH* [[$di getMaster] getName]]} { incr c(port); continue }
    if {[[$di findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr c(same); continue }
    set a0 [get_property [sta::find_pin [string map {\\ {}} [$di getName]]/CLK] arrival_max_rise]
    set a1 [get_property [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
    if {$a0 >= $a1} { incr c(diff_later) } else { incr c(diff_earlier) }
  }
  puts [format "%s: below 5 ps on a hop within a clone %d, from a later-clocked launch %d, from an earlier one %d, from a port %d; hop length %.0f um" $label $c(same) $c(diff_later) $c(diff_earlier) $c(port) [expr {$hp / double($dbu)}]]
}
puts "before: [si_hold]"
set_case_analysis 0 [get_ports test_mode]
classify before
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
set t0 [clock seconds]
lassign [scan_order [expr {4 * 4.32}]] tiles moved
puts "scan order: $tiles tiles, $moved scan inputs reconnected, [expr {[clock seconds] - $t0}] s"
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
puts "after: [si_hold]"
set_case_analysis 0 [get_ports test_mode]
classify after
unset_case_analysis [get_ports test_mode]
# wire: total half-perimeter of SI nets
set hp 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set d [chain_driver $net]
  if {$d eq "NULL"} continue
  lassign [[$d getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  set hp [expr {$hp + abs($x1-$x0) + abs($y1-$y0)}]
}
puts [format "scan hop length after: %.0f um" [expr {$hp / double($dbu)}]]
