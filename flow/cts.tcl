set flow_corners {slow fast}
source flow/setup.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
open_database $build/4_1_stitch.odb
source flow/clock_leaves.tcl
source flow/scan_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag [vt_tag [lindex $threshold_voltages 0]]
set clock_buffers [list BUFx4_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx12_ASAP7_75t_$tag]

# Each clock gate drove up to 717 registers over much of the core. The gates are cloned for groups
# of at most 16 registers within 40 um (width plus height), each clone at its group's centre, so that
# the tree builder hangs every group on a branch of the same depth. A clone drives its registers with
# no tree below it (flow/clock_leaves.tcl); groups of 32 within 60 um then gave clock slews up to
# 85 ps at TT, and a group of two registers 137 um apart, let through by the span test, gave 66 ps
# (runs/layout_run8.rst, section Clock tree trials). Only a single register skips the span test now.
# A front FIFO entry's registers stand one per bit column across its box, so a clone gets few of them:
# at 32 um run 11's placement gave 4,196 clones for the front FIFO's 14,732 registers, and 40 um gives
# 3,151 (8,764 and 7,315 over the block).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$tag]
set group_size 16
set group_span [expr {40 * $dbu}]

proc split_group {sinks} {
  global group_size group_span
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $group_size && ($width + $height <= $group_span || [llength $sinks] < 2)} {
    return [list $sinks]
  }
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

proc centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set root [[[lindex $gates 0] findITerm CLK] getNet]
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set nets {}
  foreach pin {CLK ENA SE} {
    dict set nets $pin [[$gate findITerm $pin] getNet]
  }
  set name [$gate getName]
  odb::dbInst_destroy $gate
  set index 0
  foreach group [split_group $sinks] {
    set clone [odb::dbInst_create $block $gate_master ${name}_$index]
    dict for {pin net} $nets {
      [$clone findITerm $pin] connect $net
    }
    if {$index == 0} {
      set net $gated
    } else {
      set net [odb::dbNet_create $block [$gated getName]_$index]
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
    }
    [$clone findITerm GCLK] connect $net
    centre $clone $group
    incr index
  }
  incr clones $index
}
puts "clock gates: [llength $gates] cloned into $clones"

# The ungated registers get the same branch as the gated ones: groups of the same size behind a
# BUFx4 each, in place of the gate.
set group_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$tag]
set ungated {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated $iterm
  }
}
set index 0
foreach group [split_group $ungated] {
  set buffer [odb::dbInst_create $block $group_master clkgroup_$index]
  set net [odb::dbNet_create $block clkgroup_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    $sink disconnect
    $sink connect $net
  }
  centre $buffer $group
  incr index
}
puts "ungated registers: [llength $ungated] in $index groups"

# Each SRAM's clock pins (25 fF each) get a BUFx12 of their own at the pins. As plain sinks of the
# tree they loaded a trunk net with 75 fF, which made its slew 270 ps at FF and clocked the gates
# on that net 100 ps late.
set macro_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$tag]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] eq $root} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  set buffer [odb::dbInst_create $block $macro_master clkmacro_$index]
  set net [odb::dbNet_create $block clkmacro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "SRAM clock buffers: $index"
global_connect
detailed_placement

# Clock buffers stay out of the residue cache and its rotator, where congestion and peak current
# meet. The keep-out is the box that holds the middle half of the residue entries in each direction.
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match {u_reassembly.entry*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] < 100} {
  error "found [llength $xs] residue entry registers"
}
set keep_out [list [percentile $xs 0.25] [percentile $ys 0.25] [percentile $xs 0.75] [percentile $ys 0.75]]
lassign $keep_out keep_llx keep_lly keep_urx keep_ury
puts [format "clock keep-out %.2f %.2f %.2f %.2f um" {*}[lmap value $keep_out {expr {$value / double($dbu)}}]]

proc clock_buffer {inst} {
  return [regexp {^(clkbuf|clkload|delaybuf|clkgroup|clkmacro|clktrim)} [$inst getName]]
}

proc inside_keep_out {inst} {
  global keep_llx keep_lly keep_urx keep_ury
  lassign [$inst getLocation] x y
  return [expr {$x >= $keep_llx && $x < $keep_urx && $y >= $keep_lly && $y < $keep_ury}]
}

proc clear_keep_out {} {
  global block dbu keep_llx keep_lly keep_urx keep_ury
  set moved 0
  foreach inst [$block getInsts] {
    if {![clock_buffer $inst] || ![inside_keep_out $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set margin [expr {$dbu + [[$inst getMaster] getWidth]}]
    set moves [list \
      [expr {$x - $keep_llx + $margin}] [expr {$keep_llx - $margin}] $y \
      [expr {$keep_urx - $x + $dbu}] [expr {$keep_urx + $dbu}] $y \
      [expr {$y - $keep_lly + $margin}] $x [expr {$keep_lly - $margin}] \
      [expr {$keep_ury - $y + $dbu}] $x [expr {$keep_ury + $dbu}]]
    set best 1e18
    foreach {distance new_x new_y} $moves {
      if {$distance < $best} {
        set best $distance
        set target [list $new_x $new_y]
      }
    }
    $inst setLocation {*}$target
    incr moved
  }
  return $moved
}

# Clock tree. Every sink of the main tree is now a light gate, group buffer or SRAM buffer input, so
# the tree is built as one, without the builder's split into a macro tree and a register tree and
# its latency balancing (-no_insertion_delay): that balancing left the gated groups' mean arrivals
# 110 ps apart at SS. The keep-out, widened by 5 um, is a placement blockage while the tree is built,
# so that legalization leaves no tree buffer inside.
set keep_margin [expr {5 * $dbu}]
set keep_blockage [odb::dbBlockage_create $block [expr {$keep_llx - $keep_margin}] [expr {$keep_lly - $keep_margin}] \
  [expr {$keep_urx + $keep_margin}] [expr {$keep_ury + $keep_margin}]]
# The sinks of the gate clones, group buffers and SRAM buffers are off their nets while the tree is
# built (flow/clock_leaves.tcl), so that the builder hangs no tree below them.
set_wire_rc -clock -layer M5
set detached [detach_clock_leaves]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -no_insertion_delay
attach_clock_leaves $detached
odb::dbBlockage_destroy $keep_blockage
puts "clock buffers moved out of the keep-out: [clear_keep_out]"
detailed_placement

# Trim. Each group (the registers behind a gate or a group buffer, or an SRAM's pins) is delayed by
# BUFx4 in front of it until its mean arrival at SS is within half a buffer of the target, which is
# the arrival that this share of the sinks reaches. Arrivals are read with test_mode at 0, since
# scan_clk reaches the tree through a longer path from its own port.
set trim_cell BUFx4_ASAP7_75t_$tag
set trim_share 0.75
set trim_step 22.0

proc group_arrivals {} {
  global block
  set groups {}
  set net_root {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    } elseif {[string match SDFH* [$master getName]]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach pin $pins {
      set net [$pin getNet]
      set path {}
      set root ""
      while {$net ne "NULL"} {
        if {[dict exists $net_root [$net getId]]} {
          set root [dict get $net_root [$net getId]]
          break
        }
        lappend path [$net getId]
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set root [$driver getName]/CLK
          break
        }
        if {[regexp {^(clkgroup|clkmacro)_} [$driver getName]]} {
          set root [$driver getName]/A
          break
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      foreach id $path {
        dict set net_root $id $root
      }
      if {$root eq ""} {
        set root [$inst getName]/[[$pin getMTerm] getName]
      }
      set name [string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]
      dict lappend groups $root [get_property [sta::find_pin $name] arrival_max_rise]
    }
  }
  return $groups
}

proc trim {target} {
  global block dbu trim_cell trim_step trim_index
  set chains {}
  dict for {root arrivals} [group_arrivals] {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {int(floor(($target - $mean) / $trim_step + 0.5))}]
    if {$count > 0} {
      lassign [split $root /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      dict lappend chains [list [[$iterm getNet] getId] $count] $iterm
    }
  }
  set added 0
  dict for {key iterms} $chains {
    set count [lindex $key 1]
    set pins {}
    set x 0
    set y 0
    foreach iterm $iterms {
      lappend pins [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set location [list [expr {$x / double([llength $iterms] * $dbu)}] [expr {$y / double([llength $iterms] * $dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $trim_cell -load_pins $pins -location $location \
        -buffer_name clktrim_$trim_index -net_name clktrim_net_$trim_index
      incr trim_index
      incr added
    }
  }
  return $added
}

estimate_parasitics -placement
set_case_analysis 0 [get_ports test_mode]
set arrivals [lsort -real [concat {*}[dict values [group_arrivals]]]]
set trim_target [lindex $arrivals [expr {int($trim_share * ([llength $arrivals] - 1))}]]
set trim_index 0
foreach pass {1 2} {
  set added [trim $trim_target]
  estimate_parasitics -placement
  set arrivals [lsort -real [concat {*}[dict values [group_arrivals]]]]
  puts [format "trim pass %d: %d buffers, target %.1f ps, sinks %.1f to %.1f ps at SS" $pass $added $trim_target \
    [lindex $arrivals 0] [lindex $arrivals end]]
}
# tiles of four bands of two rows, as in flow/stitch.tcl
lassign [scan_order [expr {4 * 4.32}]] tiles reconnected
puts "scan order by clone arrival: $tiles tiles, $reconnected scan inputs reconnected"
unset_case_analysis [get_ports test_mode]
puts "clock buffers moved out of the keep-out: [clear_keep_out]"
detailed_placement

set inside 0
foreach inst [$block getInsts] {
  if {[clock_buffer $inst] && [inside_keep_out $inst]} {
    incr inside
  }
}
puts "clock buffers inside the keep-out: $inside"

# Port budgets count from the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $build/4_2_tree.odb
if {[info exists ::env(CTS_STOP_AFTER_TREE)] && $::env(CTS_STOP_AFTER_TREE)} {
  exit
}

# The cloned gates load their enable nets, so slew and capacitance are repaired first. Then setup,
# then hold at both corners.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

global_connect
check_supplies
write_db $build/4_2_cts.odb
