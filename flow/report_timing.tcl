source flow/setup.tcl
set stage $::env(FLOW_REPORT_STAGE)
open_database $build/$stage.odb
estimate_parasitics -placement

set report_file $build/reports/${stage}_timing.txt
set report [open $report_file w]

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^[a-z_]+_(t?data|tkeep|tuser|tlast|tvalid|tready|valid|ready)\y} $name]} {
    return port
  }
  return top
}

proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# summary
puts $report [format "setup wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "setup tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# Failing endpoints by the units of their start and end registers, with the logic depth of the
# worst path to each endpoint.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set groups {}
set rows {}
foreach path $paths {
  set start [pin_owner [get_property $path startpoint]]
  set end [pin_owner [get_property $path endpoint]]
  set slack [get_property $path slack]
  set drivers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      incr drivers
    }
  }
  set depth [expr {[[get_property $path startpoint] is_top_level_port] ? $drivers : $drivers - 1}]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 1e9 0]
  }
  lassign [dict get $groups $key] count tns worst deepest
  dict set groups $key [list [incr count] [expr {$tns + $slack}] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
  lappend rows [list $slack $depth $start $end]
}

puts $report "\nfailing endpoints by unit (start -> end)"
puts $report [format "%-34s %8s %10s %10s %6s" group endpoints "tns ps" "worst ps" depth]
foreach key [lsort -command {apply {{a b} {
  upvar groups groups
  expr {[lindex [dict get $groups $a] 2] < [lindex [dict get $groups $b] 2] ? -1 : 1}
}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count tns worst deepest
  puts $report [format "%-34s %8d %10.1f %10.1f %6d" $key $count $tns $worst $deepest]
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
