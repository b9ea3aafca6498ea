set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/5_3_eco_grt.odb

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

# wires of the nets that an earlier session of this stage found at pins without access
source flow/route_retry.tcl
set access_list $build/reports/5_3_eco_access_nets.txt
remove_listed_wires $access_list

# fill and the router again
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

# One detailed_route a session (flow/route_retry.tcl). It ends after its iteration 8 so that the stage
# ends inside a session.
set_thread_count 14
route_or_record $build/logs/5_3_eco.log $build/reports/5_3_eco_drc.rpt 8 $access_list

check_supplies
write_db $build/5_3_eco.odb

# timing on the new wires, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_3_eco.spef
}
report_slack "after the ECO"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
