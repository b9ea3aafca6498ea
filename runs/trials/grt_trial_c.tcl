# Trial outside the flow (runs/layout_run7.rst, section Trials on 4_2_cts.odb), variant c: no trunk rule
# (TRIAL_NDR unset), TRIAL_CLOCK_MIN=M4, TRIAL_ITER=10, TRIAL_OUT=DIR.
# Trial outside the flow: global routing of run 7's tree database with a short overflow budget,
# to see where the overflow lies. Env: TRIAL_CLOCK_MIN (lowest clock layer), TRIAL_OUT, TRIAL_ITER.
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count 4
open_database $build/4_2_cts.odb
set block [ord::get_db_block]
set out $::env(TRIAL_OUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $::env(TRIAL_CLOCK_MIN)-$max_routing_layer
create_ndr -name clock_double -spacing {M5:M7 *2}
set trunk 0
set nclk 0
foreach net [sta::find_all_clk_nets] {
  incr nclk
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf* [[$iterm getInst] getName]]} { incr sinks }
  }
  if {$sinks == 0} {
    if {[info exists ::env(TRIAL_NDR)]} { $net setNonDefaultRule [$block findNonDefaultRule clock_double]
    incr trunk }
  }
}
puts "clock nets $nclk, trunk nets with the double rule: $trunk"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.12
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
global_route -congestion_iterations $::env(TRIAL_ITER) -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
write_db $out/grt.odb
