# Fill and the detailed router on an ECO round's routes, one attempt a session (flow/route_retry.tcl).
# ECO_TO names the round's databases.
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set eco_to $::env(ECO_TO)
open_database $build/${eco_to}_grt.odb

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

source flow/route_retry.tcl
set access_list $build/reports/${eco_to}_access_nets.txt
remove_listed_wires $access_list

set fillers {}
foreach vt $threshold_voltages {
  set tag [vt_tag $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

set_thread_count 14
route_or_record $build/logs/${eco_to}.log $build/reports/${eco_to}_drc.rpt 8 $access_list

check_supplies
write_db $build/${eco_to}.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${eco_to}.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/${eco_to}.spef
}
report_slack "after the ECO round"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
