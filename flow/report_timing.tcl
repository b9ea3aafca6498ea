source flow/setup.tcl
set stage $::env(FLOW_REPORT_STAGE)
open_database $build/$stage.odb
estimate_parasitics -placement

set report_file $build/reports/${stage}_timing.txt
set report [open $report_file w]

# Flops keep their register names, so the unit is the first part of the name. Registers named after
# a net between units have no prefix, and a few flops have no name at all.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string match _* $name]} {
    return unnamed
  }
  return "net between units"
}

proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 buffers 0 taps 0 scan_flops 0 clock_gates 0 L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  dict incr counts cells
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {[string match BUF* $name]} {
    dict incr counts buffers
  } elseif {[string match SDFH* $name]} {
    dict incr counts scan_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag]} {
    dict incr counts $tag
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d (buffers %d, taps %d, scan flops %d, clock gates %d)" [dict get $counts cells] \
  [dict get $counts buffers] [dict get $counts taps] [dict get $counts scan_flops] [dict get $counts clock_gates]]
puts $report [format "threshold voltages LVT %d RVT %d SLVT %d (SLVT %.1f%%)" [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
puts $report [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# setup
puts $report [format "setup wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "setup tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# Failing endpoints by the units of their start and end registers, with the logic depth of the
# worst path to each endpoint.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set groups {}
set rows {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [pin_owner $start_pin]
  set end [pin_owner $end_pin]
  set slack [get_property $path slack]
  set drivers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      incr drivers
    }
  }
  set depth [expr {[[get_property $path startpoint] is_top_level_port] ? $drivers : $drivers - 1}]
  set key "[unit_of $start_pin] -> [unit_of $end_pin]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 1e9 0]
  }
  lassign [dict get $groups $key] count tns worst deepest
  dict set groups $key [list [incr count] [expr {$tns + $slack}] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
  lappend rows [list $slack $depth $start $end]
}

puts $report "\nfailing endpoints by unit (start -> end)"
puts $report [format "%-40s %8s %10s %10s %6s" group endpoints "tns ps" "worst ps" depth]
foreach key [lsort -command {apply {{a b} {
  upvar groups groups
  expr {[lindex [dict get $groups $a] 2] < [lindex [dict get $groups $b] 2] ? -1 : 1}
}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count tns worst deepest
  puts $report [format "%-40s %8d %10.1f %10.1f %6d" $key $count $tns $worst $deepest]
}

puts $report "\nworst endpoints"
puts $report [format "%9s %5s  %s" "slack ps" depth "start -> end"]
foreach row [lrange $rows 0 99] {
  lassign $row slack depth start end
  puts $report [format "%9.1f %5d  %s -> %s" $slack $depth $start $end]
}
close $report

# full paths of the worst endpoints
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $build/reports/${stage}_paths.txt
report_tns
report_wns
puts [exec cat $report_file]
