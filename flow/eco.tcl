set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/5_2_route.odb

set block [ord::get_db_block]

# The global router's routes, rebuilt from the wires, miss pins (RSZ-0074), so they are cleared.
# Its callbacks crash on the first disconnected pin unless it is queried once after that. The nets
# that the repairs change take the placement estimate, and every other net keeps the extracted
# parasitics.
grt::clear_route_guides
puts "global routes after clearing: [grt::have_routes]"

# Fill comes out before the parasitics are estimated: removed after, it left the estimator with invalid
# parasitics, and repair_design stopped on EST-0104 (inconsistent parasitics state).
remove_fillers
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_2_extract.spef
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

report_slack "before the ECO"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# placement and connections before the repairs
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

# repairs on the extracted wires
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells may move: every cell that kept its master and place is locked while the
# detailed placer legalizes, and gets its own status back after it.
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

# Every net with a new, moved or resized pin loses its wires, so that the router takes it again.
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
# Nets that the detailed router left with violations lose their wires too, so that the ECO's router takes
# them again from new guides instead of from wires that twenty iterations did not mend (run 9: ten M3
# spacing and short violations between signal wires and the supply via stacks). The violation report of
# the detailed routing stage names them; a report that is missing or a violation without its sources
# stops the stage.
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
  puts "violations left by detailed routing: $violations, on [llength [lsort -unique $nets]] signal nets"
  return [lsort -unique $nets]
}
foreach name [violation_nets $build/reports/5_2_route_drc.rpt] {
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
puts "nets touched by the ECO: [dict size $touched], wires removed: $destroyed"

# The global router takes only the nets without wires, with the settings of the global routing stage.
source flow/route_layers.tcl

# The router sees the touched nets alone, not the wires of the others. On run 8b's ECO 2,700 nets left
# one overflow on M6 after 100 rounds, so the detailed router takes what is left.
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/reports/5_3_eco_congestion.rpt -verbose

# The detailed router runs in a session of its own (flow/eco_route.tcl): on run 7 the first detailed
# route held 40 GB of the machine's 47, and this session's timing data would come on top.
write_db $build/5_3_eco_grt.odb
