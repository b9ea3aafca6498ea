# An ECO round on a routed database and its extracted wires. Setup is repaired by threshold voltage
# swaps alone, and the extracted parasitics are read again after each pass. A swap keeps the cell's
# pins and metal (the kit's L, R and SL abstracts differ in their implant layers only), so the cell
# keeps its wires and the extracted parasitics still hold. On run 9 two rounds that buffered and cloned
# judged their new nets on the placement estimate, and on the routed wires in the front FIFO setup fell
# from +5.04 to -135.47 ps and from +10.93 to -149.08 ps (runs/layout_run9.rst). Run 10's round sized
# 29 cells up as well: their nets lost their wires, the global router found them room only around the
# routed wires (12 extra rounds), and they came back 1.5 to 2 times as long (net22065 121 um, 211 um
# after), so setup went from +5.05 ps on the estimate to -50.73 ps (runs/layout_run10.rst). The nets
# that the round does route again (new buffers, router violations) are judged on their global routes
# before the detailed router, with the others on their extracted wires.
# ECO_FROM names the routed database and its router report, ECO_SPEF its extracted parasitics and
# ECO_TO this round's databases.
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
set eco_spef $::env(ECO_SPEF)
open_database $build/$eco_from.odb
set block [ord::get_db_block]

# The global router's callbacks crash on the first changed cell (a threshold voltage swap here,
# GlobalRouter::addDirtyNet) unless it is queried once after its routes are cleared.
grt::clear_route_guides
puts "global routes after clearing: [grt::have_routes]"
remove_fillers
estimate_parasitics -placement
proc read_extracted {} {
  global flow_corners build eco_spef
  foreach corner $flow_corners {
    read_spef -corner $corner $build/$eco_spef.spef
  }
}
read_extracted

proc report_slack {label} {
  global flow_corners
  puts "slack $label"
  foreach corner $flow_corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -max
  report_tns -min
}

report_slack "before the sizing round"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# a cell's footprint: its master without the threshold voltage
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
proc cell_place {inst} {
  return [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_place $inst]
}
set connected {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_signature $net]
  }
}

# Slew repair comes first. After the swaps of a sizing pass the global router rebuilds the swapped
# cells' nets from their wires, and the slew repair then stopped on routes that miss pins (RSZ-0074,
# runs/layout_run9.rst). Its new nets take the placement estimate. A net that it splits keeps its name,
# and its extracted parasitics, read again after each pass, still hold the loads that it gave away, which
# overstates that net's load.
repair_design

# setup by threshold voltage swaps, each pass judged again on the extracted wires
foreach pass {1 2} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap -skip_last_gasp -verbose
  read_extracted
  report_slack "after threshold voltage pass $pass, on the extracted wires"
}

# Useful skew
# A register whose setup miss lies in the depth of its logic takes its clock later, through buffers of its
# own at its clock pin, as far as the paths that it launches can give. On run 10's global routes
# outq_room missed by 40.60 ps through 20 cells, most of them SL already, and alone (Specification,
# section Clock tree, gives the intent and its bound). A buffer goes in only while the capture side
# misses and the launch side has more than 50 ps, three at most. Slacks are in the libraries' ps.
# A clock gate clone's enable is checked at the clone's own clock pin, which the tree brings to the
# latency of the registers less the gate's own delay. On run 11's global routes the run table's clones
# (u_outq.g_run) missed there by up to 29.83 ps through 24 cells, all SL. Such a clone takes the same
# buffers while its enable misses, the registers that it clocks launch with more than 50 ps, and their
# inputs and the enable keep more than 15 ps of hold, since every register behind it moves with it. One
# buffer took 12 ps of that hold on run 11's placement estimate.
set skewed_registers {outq_room$_SDFF_PP0_}
set skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[vt_tag [lindex $threshold_voltages 0]]]
proc pin_slack {pins {property slack_max}} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc sta_cell {inst} {
  return [sta::find_instance [$inst getName]]
}
proc cell_pins {inst direction {names {}}} {
  set pins {}
  foreach pin [get_pins -of_objects [sta_cell $inst] -filter "direction == $direction"] {
    set name [get_property $pin lib_pin_name]
    if {$name ne "CLK" && ($names eq {} || $name in $names)} {
      lappend pins $pin
    }
  }
  return $pins
}

# what each skewed cell captures, launches and must keep hold on
set skewed {}
foreach name $skewed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "useful skew: no register $name"
  }
  lappend skewed [list $inst [cell_pins $inst input] [cell_pins $inst output] {}]
}
set gate_misses {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [cell_pins $inst input ENA]
    set slack [pin_slack $enable]
    if {$slack < 0} {
      lappend gate_misses [list $slack $inst $enable]
    }
  }
}
foreach miss [lsort -real -index 0 $gate_misses] {
  lassign $miss slack inst enable
  set launch {}
  set hold $enable
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set register [$iterm getInst]
      lappend launch {*}[cell_pins $register output]
      lappend hold {*}[cell_pins $register input {D SI}]
    }
  }
  lappend skewed [list $inst $enable $launch $hold]
}
puts "useful skew candidates: [llength $skewed_registers] registers, [llength $gate_misses] clock gate clones"

set skew_buffers 0
set skewed_cells 0
foreach entry $skewed {
  lassign $entry inst inputs outputs holds
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  for {set count 0} {$count < 3} {incr count} {
    set capture [pin_slack $inputs]
    set launch [pin_slack $outputs]
    set hold [expr {[llength $holds] ? [pin_slack $holds slack_min] : "none"}]
    puts [format "useful skew: %s, %d buffers, capture slack %.2f ps, launch slack %.2f ps, hold slack %s" \
            $name $count $capture $launch $hold]
    if {$capture >= 0 || $launch <= 50 || ([llength $holds] && $hold <= 15)} {
      break
    }
    set clock_net [$clock_pin getNet]
    set net [odb::dbNet_create $block clkskew_net_$skew_buffers]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $skew_master clkskew_$skew_buffers]
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr skew_buffers
  }
  if {$count > 0} {
    incr skewed_cells
  }
}
puts "useful skew buffers: $skew_buffers on $skewed_cells cells"

repair_timing -hold -hold_margin 5 -setup_margin 25 -verbose
report_slack "after the repairs (placement estimate for the nets that slew and hold repair made)"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every cell that kept its footprint and place is locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $placed $name] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells locked for legalization: [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, moved or resized cells lose their wires; a threshold voltage swap in place keeps them.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [cell_place $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $connected $name] || [dict get $connected $name] ne [net_signature $net])} {
    dict set touched $name 1
  }
}

# nets that the router of the database left with violations
set report $build/reports/${eco_from}_drc.rpt
if {![file exists $report]} {
  error "no violation report $report"
}
set f [open $report]
set text [read $f]
close $f
set violations [regexp -all {violation type:} $text]
if {$violations != [regexp -all -line {^\s*srcs:} $text]} {
  error "$report: a violation without its sources"
}
foreach {token name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\" ""} $name]]
  }
  if {$net eq "NULL"} {
    error "$report names a net that the database does not hold: $name"
  }
  if {![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}
puts "violations left by the router: $violations"

set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched by the sizing round: [dict size $touched], wires removed: $destroyed"

source flow/route_layers.tcl
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/reports/${eco_to}_congestion.rpt -verbose

# Judged on the global routes: the nets that lost their wires take the global routes' estimate, with
# the signal capacitance of M2 to M7 raised by 1.15 as in the global routing stage (flow/global_route.tcl
# gives the calibration), and every other net keeps its extracted wires, from a copy of the extracted
# parasitics without the rerouted nets (runs/layout_run10.rst, section Judging an ECO on its global
# routes, compares this estimate with the extracted wires after the route).
set rerouted_list $build/${eco_to}_rerouted_nets.txt
set f [open $rerouted_list w]
puts $f [join [dict keys $touched] \n]
close $f
set kept_spef $build/${eco_to}_kept.spef
puts [exec python3 flow/spef_drop_nets.py $build/$eco_spef.spef $rerouted_list $kept_spef]
set_wire_rc -clock -layer M5
foreach scene [sta::scenes] {
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
      [expr {[est::layer_capacitance $layer $scene] * 1.15}]
  }
}
proc read_judged {} {
  global flow_corners kept_spef
  estimate_parasitics -global_routing
  foreach corner $flow_corners {
    read_spef -corner $corner $kept_spef
  }
}
read_judged
report_slack "on the global routes of the rerouted nets, the others extracted"
report_checks -path_delay max -group_path_count 20 -format end

# A last threshold voltage pass on that estimate; a swap keeps the global routes as well.
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_last_gasp -verbose
read_judged
report_slack "after the threshold voltage pass on the global routes"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
file delete $kept_spef
write_db $build/${eco_to}_grt.odb
