# Trial outside the flow (runs/layout_run13.rst, section Layer adjustment trial): the first global route of the
# global routing stage on a tree database, with the layer adjustments of flow/route_layers.tcl changed by
# TRIAL_ADJ (pairs of layer and adjustment), and M4 set to TRIAL_M4_BAND, if given, in the north band (x 140 to
# 180 um, y 120 um to the top), where run 7 overflowed at 12%. Reports usage by layer and overflow; writes nothing.
# usage: TRIAL_ADJ='M3 0.27 M4 0.12' [TRIAL_M4_BAND=0.05] TRIAL_OUT=DIR FLOW_HOME=... FLOW_VT=... \
#   FLOW_BUILD=build/rge openroad -no_init -exit runs/trials/grt_layers.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count 4
open_database $build/4_2_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/enable_split.tcl
detailed_placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
create_ndr -name clock_double -spacing {M5:M7 *2}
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
  if {$sinks == 0 && [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] >= 40 * $dbu} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_double]
  }
}
source flow/route_layers.tcl
foreach {layer adjustment} $::env(TRIAL_ADJ) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(TRIAL_M4_BAND)]} {
  set top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  set_global_routing_region_adjustment [list 140.0 120.0 180.0 $top] -layer M4 -adjustment $::env(TRIAL_M4_BAND)
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(TRIAL_OUT)/congestion.rpt -verbose
