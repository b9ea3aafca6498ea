# Hold at SS and FF on run 9's same netlist: CAL_MODE=ext reads 5_2_route.odb with its extracted wires,
# CAL_MODE=grt the global-route estimate of 5_1_grt.odb with the signal layers' capacitance scaled by
# CAL_CSCALE.
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
if {$::env(CAL_MODE) eq "grt"} {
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
} else {
  open_database $build/5_2_route.odb
  foreach corner $flow_corners {
    read_spef -corner $corner $build/5_2_extract.spef
  }
}
foreach corner $flow_corners {
  puts "== corner $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -group_path_count 200 -format end
}
report_checks -path_delay min -scenes slow -group_path_count 3 -fields {cap slew fanout net} -digits 1
