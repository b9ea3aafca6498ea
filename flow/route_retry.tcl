# Detailed routing on a database that already holds wires, past pins without an access point.
# The router can stop on a pin without an access point (DRT-1231), on a net whose old wires block the
# pin. Such a net must lose its wires and the router must run again, but not in the same session: a
# second detailed_route in one session takes up the router's design from memory, with the partial
# routes of the failed pass and without the wires removed since. Run 9's ECO route, retried three
# times in one session, ended at 25,042 violations, 21,079 of them between a kept wire and a rerouted
# net. So each attempt is a session of its own: the nets of the failing pins are added to a list, the
# session ends with exit code 3, and the Makefile starts the next session, which removes the wires of
# every listed net before it routes.

# pins named by DRT-1231 in the stage's log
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

# the database keeps escaped names (u_outq.front\[4994\]$_DFF_P_), as the log gives them
proc find_escaped {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {"\\" ""} $name]]
  }
  return $object
}

# removes the wires of each net in the list file, if there is one
proc remove_listed_wires {list_file} {
  if {![file exists $list_file]} {
    puts "no nets listed for pins without access"
    return
  }
  set f [open $list_file]
  set names [split [string trim [read $f]] "\n"]
  close $f
  foreach name $names {
    set net [find_escaped Net $name]
    if {$net eq "NULL"} {
      error "$list_file names a net that the database does not hold: $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "wires of $name removed, listed for a pin without access"
  }
}

# usage: route_or_record LOG REPORT END_ITERATION LIST_FILE
proc route_or_record {log_file report end_iteration list_file} {
  if {![catch {detailed_route -output_drc $report -droute_end_iter $end_iteration -or_seed 1 -verbose 1} err]} {
    return
  }
  set pins [access_failures $log_file]
  if {![string match "*DRT-1231*" $err] || [llength $pins] == 0} {
    error "detailed routing failed: $err"
  }
  set f [open $list_file a]
  foreach pin $pins {
    set cut [string last "/" $pin]
    set inst [find_escaped Inst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names a pin of no instance: $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "DRT-1231 names a pin without a net: $pin"
    }
    puts $f [$net getName]
    puts "pin $pin without access: [$net getName] listed for the next session"
  }
  close $f
  exit 3
}
