# A further ECO round on a routed ECO database, on its own extracted wires. The first round
# (flow/eco.tcl) judged the nets that it changed on the placement estimate; on their routed wires
# run 9 lost 140 ps of setup at the descriptor RAM's write data and left 1,776 slew misses (runs/
# layout_run9.rst). This round starts from that round's routed database, where every net has its
# extracted wires.
# The stage names come from the Makefile: ECO_FROM (the routed database, its SPEF and its router
# report) and ECO_TO (this round's databases).
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
open_database $build/$eco_from.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets that the repairs change are judged on the placement estimate, which run 9's first round
# trusted with a 5 ps margin: on their routed wires setup fell from +5 to -135 ps. The estimate of the
# whole design reads +7.3 ps where the extracted wires read -135.5 ps, and the nets of the worst paths
# carry 1.3 to 2.4 times the estimate's capacitance on their routes, while the rest of the design is
# close to it (raising the estimate's wire capacitance by 1.4 took the whole design to -43,044 ps of
# TNS against -1,912 extracted, runs/layout_run9.rst). So the estimate stays as it is, and setup repair
# and the hold repair's guard keep 25 ps of margin.
set eco_setup_margin 25

# As in the first round: the global routes rebuilt from the wires miss pins (RSZ-0074) and are
# cleared, fill comes out before the estimate, and every net that the repairs leave alone keeps its
# extracted parasitics.
grt::clear_route_guides
remove_fillers
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $build/$eco_from.spef
}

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

report_slack "before the ECO round"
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

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connected {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_signature $net]
  }
}

# Scan enable nets of the clock gates, split by location.
# The scan stage gave each scan enable net 32 loads in name order; the tree stage's gate clones joined
# their gates' nets, so some nets carry 80 and more pins over the front FIFO. The resizer's slew repair
# judges a net on its Steiner estimate and left a BUFx24 on 83 pins, with 205 ps of wire delay and
# 643 ps of slew on the routed wire. Every net that reaches a clock gate's SE pin and has more than 16
# loads gets its loads split into groups of at most 16 within 40 um (width plus height), as the tree
# stage groups registers, each group behind a BUFx4 at its centre; the group buffers are split again
# the same way until at most 16 hang on the original net.
set enable_group_size 16
set enable_group_span [expr {40 * $dbu}]
set enable_buffer_name BUFx4_ASAP7_75t_[vt_tag [lindex $threshold_voltages 0]]

# loads and groups are lists of STA pins; a pin's place is its cell's
proc pin_location {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getLocation]
}

proc location_groups {loads} {
  global enable_group_size enable_group_span
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $enable_group_size && ($width + $height <= $enable_group_span || [llength $loads] < 2)} {
    return [list $loads]
  }
  set keyed {}
  foreach load $loads x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $load]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]]] \
            [location_groups [lrange $sorted $half end]]]
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

set enable_buffers 0
proc split_by_location {net} {
  global dbu enable_buffer_name enable_buffers enable_group_size
  set loads [net_loads $net]
  while {[llength $loads] > $enable_group_size} {
    set groups [location_groups $loads]
    if {[llength $groups] < 2} {
      break
    }
    set next {}
    foreach group $groups {
      set x 0
      set y 0
      foreach load $group {
        lassign [pin_location $load] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
      # The resizer's insert_buffer keeps its estimate of both nets up to date. The net must not share the
      # buffer's name (the SPEF reader would take name:pin for a pin of that instance).
      set buffer [insert_buffer -buffer_cell $enable_buffer_name -net $net -load_pins $group \
                    -location $location -buffer_name enable_split -net_name enable_split_net]
      if {$buffer eq "" || $buffer eq "NULL"} {
        error "insert_buffer made no buffer on [get_full_name $net]"
      }
      incr enable_buffers
      lappend next [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set loads $next
  }
}

set enable_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set enable_nets [get_full_name $net] $net
  }
}
set split_nets 0
dict for {name net} $enable_nets {
  if {[llength [net_loads $net]] > $enable_group_size} {
    split_by_location $net
    incr split_nets
  }
}
puts "scan enable nets of clock gates: [dict size $enable_nets], split by location: $split_nets, group buffers: $enable_buffers"

report_check_types -max_slew -max_capacitance -max_fanout -violators

# repairs on the extracted wires, as in the first round
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
# A hold buffer goes in only where setup keeps the hold repair's setup margin; the resizer backs out a
# buffer that takes the worst setup slack below it (its RepairHold::repairEndHold).
repair_timing -hold -hold_margin 5 -setup_margin $eco_setup_margin -verbose
report_slack "after the repairs (placement estimate for the changed nets)"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Only new and resized cells may move (as in the first round).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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

# Every net with a new, moved or resized pin loses its wires, and so does every net that the router
# of the database left with violations (its report, parsed as in the first round).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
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
proc violation_nets {report} {
  set block [ord::get_db_block]
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set f [open $report]
  set text [read $f]
  close $f
  set violations [regexp -all {violation type:} $text]
  set sources [regexp -all -line {^\s*srcs:} $text]
  if {$violations != $sources} {
    error "$report: $violations violations, $sources source lines"
  }
  set nets {}
  foreach {token name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL"} {
      error "$report names a net that the database does not hold: $name"
    }
    if {![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  puts "violations left by the router: $violations, on [llength [lsort -unique $nets]] signal nets"
  return [lsort -unique $nets]
}
foreach name [violation_nets $build/reports/${eco_from}_drc.rpt] {
  dict set touched $name 1
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched by the ECO round: [dict size $touched], wires removed: $destroyed"

source flow/route_layers.tcl
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/reports/${eco_to}_congestion.rpt -verbose
write_db $build/${eco_to}_grt.odb
