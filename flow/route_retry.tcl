# Detailed routing that gets past pins without an access point. On a database that already holds wires
# the router can stop on a pin without an access point (DRT-1231), on a net whose old wires block the pin.
# Those nets lose their wires and the router runs again, at most three times. The pins are read from the
# stage's log, since the error itself carries only its code.
# usage: route_with_retries LOG REPORT END_ITERATION
proc access_failures {log_file} {
  set pins {}
  set log [open $log_file]
  foreach line [split [read $log] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $log
  return [lsort -unique $pins]
}

proc route_with_retries {log_file report end_iteration} {
  set block [ord::get_db_block]
  set retries 0
  while {[catch {detailed_route -output_drc $report -droute_end_iter $end_iteration -or_seed 1 -verbose 1} err]} {
    set pins [access_failures $log_file]
    if {![string match "*DRT-1231*" $err] || $retries >= 3 || [llength $pins] == 0} {
      error "detailed routing failed: $err"
    }
    incr retries
    foreach pin $pins {
      set cut [string last "/" $pin]
      # The database keeps the escaped name (u_outq.front\[4994\]$_DFF_P_), as the log gives it.
      set name [string range $pin 0 [expr {$cut - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\\" ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 names a pin of no instance: $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "retry $retries: wires of [$net getName] removed for pin $pin"
      }
    }
  }
}
