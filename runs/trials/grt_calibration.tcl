# Calibration of the global-route parasitics estimate against extraction, on run 9's same netlist:
# CAL_MODE=grt opens 5_1_grt.odb, estimates parasitics from its global routes and writes them as SPEF
# (CAL_OUT/grt_est.spef); CAL_MODE=ext opens 5_2_route.odb with its extracted 5_2_extract.spef. Both
# report the worst setup endpoints and paths at SS so that the two can be compared endpoint by endpoint.
# usage: CAL_MODE=grt|ext CAL_OUT=dir FLOW_HOME=... FLOW_VT="LVT RVT SLVT" FLOW_BUILD=build/rge \
#        openroad -no_init -exit runs/trials/grt_calibration.tcl
set flow_corners {slow}
set ::clock_tree_built 1
source flow/setup.tcl
set out $::env(CAL_OUT)
if {$::env(CAL_MODE) eq "grt"} {
  open_database $build/5_1_grt.odb
  set_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing -spef_file $out/grt_est.spef
} else {
  open_database $build/5_2_route.odb
  read_spef $build/5_2_extract.spef
}
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 300 -format end
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout net} -digits 1
