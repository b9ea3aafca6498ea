# Second ECO round's diagnosis on the ECO route's database: the worst setup paths at SS and the hold
# paths to the same pins, on the extracted wires, then the same nets on the placement estimate.
# PATHS_STAGE names the database and SPEF (5_3_eco by default), PATHS_ENDS the endpoints.
# usage: FLOW_HOME=... FLOW_VT="LVT RVT SLVT" FLOW_BUILD=build/rge openroad -no_init -exit runs/trials/eco2_paths.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set stage 5_3_eco
if {[info exists ::env(PATHS_STAGE)]} {
  set stage $::env(PATHS_STAGE)
}
open_database $build/$stage.odb
foreach corner $flow_corners {
  read_spef -corner $corner $build/$stage.spef
}
set ends {
  u_outq.u_desc_ram_0.g_128x64.u_ram/wdata_in[10]
  u_outq.u_desc_ram_0.g_128x64.u_ram/wdata_in[13]
  u_outq.g_front[30].u_gate.u_cell_1/ENA
  u_outq.reader_place[0]$_DFF_P_/D
  outq_room$_SDFF_PP0_/D
}
if {[info exists ::env(PATHS_ENDS)]} {
  set ends $::env(PATHS_ENDS)
}
proc path_nets {end delay scene} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -to [get_pins $end] -fields {net}
  set text [sta::redirect_string_end]
  set nets {}
  foreach {line net} [regexp -all -inline -line {^\s+(\S+) \(net\)$} $text] {
    lappend nets $net
  }
  return [lsort -unique $nets]
}
set nets {}
foreach end $ends {
  puts "=== setup to $end (extracted)"
  report_checks -path_delay max -scenes slow -to [get_pins $end] -fields {cap slew fanout net} -digits 1
  if {![info exists ::env(PATHS_SETUP_ONLY)]} {
    puts "=== hold to $end (extracted, FF)"
    report_checks -path_delay min -scenes fast -to [get_pins $end] -fields {cap slew fanout net} -digits 1
  }
  set nets [concat $nets [path_nets $end max slow]]
}
set nets [lsort -unique $nets]
proc net_caps {label nets} {
  puts "=== net capacitance at SS, $label"
  foreach net $nets {
    sta::redirect_string_begin
    report_net -scene slow -digits 2 $net
    set text [sta::redirect_string_end]
    set wire ""
    regexp {Wire capacitance:\s*(\S+)} $text -> wire
    puts [format "%-60s wire %s" $net $wire]
  }
}
net_caps extracted $nets
estimate_parasitics -placement
net_caps "placement estimate" $nets
report_checks -path_delay max -scenes slow -to [get_pins [lindex $ends 0]] -fields {cap slew fanout net} -digits 1
