source flow/setup.tcl
open_database $build/2_2_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of its drive and threshold voltage. Both have only QN, so
# function is kept with SE low. SI stays open until the chains are stitched.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan flops: $replaced replaced"

# clock gate test enables
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old ne "NULL" && $old ne $scan_enable} {
    dict set ties [$old getName] $old
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
}

# tie cells left driving nothing
dict for {name net} $ties {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Every flop is now a scan flop.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr plain
    puts "not a scan flop: [$inst getName] ([$master getName])"
  }
}
if {$plain} {
  error "$plain flops have no scan input"
}

# scan enable tree
# scan_en reaches every flop and clock gate, over 40,000 pins. As one net it stalled the placer's
# timing repair, which estimates the net again whenever one of its cells changes. The pins are taken
# in name order, which keeps the registers of one array together, 32 to a buffer, and the buffers
# again 32 to a buffer up to the port.
set tag [vt_tag [lindex $threshold_voltages 0]]
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_$tag]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list [[$iterm getInst] getName] $iterm]
  }
}
set loads [lmap entry [lsort -dictionary -index 0 $loads] {lindex $entry 1}]
set level 0
set tree_buffers 0
while {[llength $loads] > 32} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first 32} {
    set buffer [odb::dbInst_create $block $tree_buffer scan_en_tree_${level}_[expr {$first / 32}]]
    # The net must not share the buffer's name: the SPEF reader takes scan_en_tree_0_9:235 as pin 235
    # of the instance, and dropped those nets' parasitics on run 8b.
    set net [odb::dbNet_create $block scan_en_net_${level}_[expr {$first / 32}]]
    foreach iterm [lrange $loads $first [expr {$first + 31}]] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend next [$buffer findITerm A]
    incr tree_buffers
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
puts "scan enable tree: $tree_buffers buffers in $level levels"

global_connect
check_supplies
write_db $build/2_3_scan.odb
