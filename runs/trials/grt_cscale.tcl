# The global-route estimate of 5_1_grt.odb with the signal layers' capacitance scaled by CAL_CSCALE,
# to compare with the extracted wires of 5_2_route.odb (runs/trials/grt_calibration.tcl, mode ext).
set flow_corners {slow}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/5_1_grt.odb
set scale $::env(CAL_CSCALE)
foreach {layer res cap} {
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
}
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 300 -format end
