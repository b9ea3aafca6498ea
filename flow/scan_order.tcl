# Scan hops in gate clone order, sourced by the clock tree stage once the tree is built and trimmed.
# A hop between registers on different gate clones takes a hold buffer when the capture clone's clock
# arrives later than the launch clone's: on run 12's global routes 10,297 hold buffers stood on 26,925
# such hops, and none on the 29,088 hops within a clone (runs/layout_run12.rst). The stitch keeps each
# tile's registers together, so within every tile of a chain the registers of one clone stay together
# in their order and the clones follow one another from the latest mean arrival at SS to the earliest.
# Every hop between two clones in a tile then launches no earlier than it captures. The first and last
# register of each chain stay in place, so that the chain's ends are those of the stitch report.

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_next {inst} {
  set net [[$inst findITerm QN] getNet]
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] > 1} {
    error "[$inst getName] drives [llength $next] scan inputs"
  }
  return [lindex $next 0]
}

proc scan_order {tile_height} {
  global block dbu

  # chains from the scan input buffers
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
      continue
    }
    set head {}
    foreach load [[$bterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      foreach iterm [[[[$load getInst] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          set head [$iterm getInst]
        }
      }
    }
    if {$head eq ""} {
      error "no chain behind [$bterm getName]"
    }
    set order {}
    for {set inst $head} {$inst ne ""} {set inst [chain_next $inst]} {
      lappend order $inst
    }
    lappend chains $order
  }
  if {[llength $chains] != 16} {
    error "found [llength $chains] chains"
  }

  # mean arrival of each clock net at its registers
  set sums {}
  foreach order $chains {
    foreach inst $order {
      set net [[$inst findITerm CLK] getNet]
      set arrival [get_property [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
      dict set clock_of $inst [$net getId]
      dict incr counts [$net getId]
      if {![dict exists $sums [$net getId]]} {
        dict set sums [$net getId] 0.0
      }
      dict set sums [$net getId] [expr {[dict get $sums [$net getId]] + $arrival}]
    }
  }

  set moved 0
  set tiles 0
  set new_chains {}
  foreach order $chains {
    # runs of one tile
    set runs {}
    set run {}
    set key ""
    foreach inst $order {
      lassign [$inst getLocation] x y
      set tile [expr {int($y / ($tile_height * $dbu))}]
      if {$tile ne $key && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set key $tile
      lappend run $inst
    }
    lappend runs $run
    incr tiles [llength $runs]

    set new_order {}
    set last [expr {[llength $runs] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set run [lindex $runs $index]
      set head {}
      set tail {}
      if {$index == 0} {
        set head [lindex $run 0]
        set run [lrange $run 1 end]
      }
      if {$index == $last && [llength $run]} {
        set tail [lindex $run end]
        set run [lrange $run 0 end-1]
      }
      set members {}
      foreach inst $run {
        dict lappend members [dict get $clock_of $inst] $inst
      }
      set keyed {}
      dict for {id insts} $members {
        lappend keyed [list [expr {[dict get $sums $id] / [dict get $counts $id]}] $insts]
      }
      lappend new_order {*}$head
      foreach entry [lsort -real -decreasing -index 0 $keyed] {
        lappend new_order {*}[lindex $entry 1]
      }
      lappend new_order {*}$tail
    }
    lappend new_chains $new_order

    # scan inputs follow the new order; the first keeps its input buffer
    for {set index 1} {$index < [llength $new_order]} {incr index} {
      set inst [lindex $new_order $index]
      set previous [[[lindex $new_order [expr {$index - 1}]] findITerm QN] getNet]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne $previous} {
        $scan_input disconnect
        $scan_input connect $previous
        incr moved
      }
    }
  }
  return [list $tiles $moved]
}
