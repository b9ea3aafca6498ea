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

# The detailed router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch but whose old wires block the pin. Those nets lose their wires and the router runs again, at most
# three times. The pins are read from this stage's log, since the error itself carries only its code.
proc access_failures {} {
  global build
  set pins {}
  set log [open $build/logs/5_3_eco.log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $log
  return [lsort -unique $pins]
}

set_thread_count 14
set block [ord::get_db_block]
set retries 0
while {[catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1} err]} {
  set pins [access_failures]
  if {![string match "*DRT-1231*" $err] || $retries >= 3 || [llength $pins] == 0} {
    error "detailed routing failed: $err"
  }
  incr retries
  foreach pin $pins {
    set pin [string map {"\\" ""} $pin]
    set cut [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names a pin of no instance: $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "retry $retries: wires of [$net getName] removed for pin $pin"
    }
  }
}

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
