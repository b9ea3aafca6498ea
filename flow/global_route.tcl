set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/4_2_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The gate clones' scan enable nets are split here, before the router lays them out, rather than by
# the ECO on routed wires (run 9's second round split 358 nets after two routes).
source flow/enable_split.tcl
detailed_placement

# Clock nets run on M4 to M7, and the tree's trunk gets twice the spacing on M5 to M7. With M5 as the
# lowest clock layer, the 6,682 clock nets (the cloned gates' branches among them) left overflow after
# 44 rounds of the router. The rule doubles spacing only: twice the width (0.048 um on M5, 0.064 um on
# M6 and M7) is not in those layers' width tables, and the first detailed route with it left 2,002
# rect-only and 1,237 short violations on M5.
# Run 7's balanced tree has 15,642 clock nets, and 6,921 of them drive only clock buffers (most are the
# short stems of the gate clones). With the rule on all of those the router dropped it net by net and
# began again, round after round; the rule now goes to the 44 such nets that span 40 um or more
# (half perimeter of their pins' cells), the trunk proper.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
create_ndr -name clock_double -spacing {M5:M7 *2}
set trunk 0
foreach net [sta::find_all_clk_nets] {
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf* [[$iterm getInst] getName]]} {
      incr sinks
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$sinks == 0 && $span >= 40 * [$block getDbUnitsPerMicron]} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_double]
    incr trunk
  }
}
puts "clock trunk nets with the double rule: $trunk"

source flow/route_layers.tcl
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Repairs on the global routes, each followed by legalization and a reroute of the nets it moved. Hold
# is repaired after the clock tree and again by the ECO on extracted wires: here, on 4,233 endpoints of
# run 6, it took 15 minutes for its first ten iterations.
set_wire_rc -clock -layer M5

# Signal wire capacitance for the estimate, raised by 1.15 on M2 to M7. On run 9 the extracted wires of
# nets of 10 to 80 fF carried 1.13 to 1.20 times the capacitance of this estimate at the same
# resistance, so the same length and layers (runs/trials/spef_compare.py), and the routed database read
# -53.45 ps where its global routes read +3.55 ps. With the capacitance raised by 1.15 the same global
# routes read -32.65 ps and the 55 of the extracted 100 worst endpoints in its worst 300 differ from
# the extracted slack by +2.9 ps in the median (runs/layout_run10.rst, section Calibration).
set wire_cap_scale 1.15
foreach scene [sta::scenes] {
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
      [expr {[est::layer_capacitance $layer $scene] * $wire_cap_scale}]
  }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# Hold before the router, on the same estimate at SS and FF. Run 9 left hold to the ECO, whose 1,071
# buffers on routed wires were rerouted through the front FIFO and cost setup there. On run 9's routed
# database most hold misses were within 6 ps at FF, hence the 8 ps margin; the setup guard is the
# setup repair's.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 8 -setup_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay min -group_path_count 30 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
check_supplies
write_db $build/5_1_grt.odb
