# Scan enable nets of the clock gates, split by location. Sourced by the global routing stage, with dbu
# and threshold_voltages set.
# The scan stage gave each scan enable net 32 loads in name order; the tree stage's gate clones joined
# their gates' nets, so some nets carry 80 and more pins over the front FIFO. The resizer's slew repair
# judges a net on its Steiner estimate and left a BUFx24 on 83 pins, with 205 ps of wire delay and
# 643 ps of slew on the routed wire. Every net that reaches a clock gate's SE pin and has more than 16
# loads gets its loads split into groups of at most 16 within 40 um (width plus height), as the tree
# stage groups registers, each group behind a BUFx4 at its centre; the group buffers are split again
# the same way until at most 16 hang on the original net.
set enable_group_size 16
set enable_group_span [expr {40 * $dbu}]
set enable_buffer_name BUFx4_ASAP7_75t_[vt_tag [lindex $threshold_voltages 0]]

# loads and groups are lists of STA pins; a pin's place is its cell's
proc pin_location {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getLocation]
}

proc location_groups {loads} {
  global enable_group_size enable_group_span
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $enable_group_size && ($width + $height <= $enable_group_span || [llength $loads] < 2)} {
    return [list $loads]
  }
  set keyed {}
  foreach load $loads x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $load]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]]] \
            [location_groups [lrange $sorted $half end]]]
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

set enable_buffers 0
proc split_by_location {net} {
  global dbu enable_buffer_name enable_buffers enable_group_size
  set loads [net_loads $net]
  while {[llength $loads] > $enable_group_size} {
    set groups [location_groups $loads]
    if {[llength $groups] < 2} {
      break
    }
    set next {}
    foreach group $groups {
      set x 0
      set y 0
      foreach load $group {
        lassign [pin_location $load] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
      # The resizer's insert_buffer keeps its estimate of both nets up to date. The net must not share the
      # buffer's name (the SPEF reader would take name:pin for a pin of that instance).
      set buffer [insert_buffer -buffer_cell $enable_buffer_name -net $net -load_pins $group \
                    -location $location -buffer_name enable_split -net_name enable_split_net]
      if {$buffer eq "" || $buffer eq "NULL"} {
        error "insert_buffer made no buffer on [get_full_name $net]"
      }
      incr enable_buffers
      lappend next [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set loads $next
  }
}

set enable_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set enable_nets [get_full_name $net] $net
  }
}
set split_nets 0
dict for {name net} $enable_nets {
  if {[llength [net_loads $net]] > $enable_group_size} {
    split_by_location $net
    incr split_nets
  }
}
puts "scan enable nets of clock gates: [dict size $enable_nets], split by location: $split_nets, group buffers: $enable_buffers"
