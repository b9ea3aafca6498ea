# Clone count of flow/cts.tcl's group split at spans of 32, 40 and 48 um, on a stitched database.
# usage: DB=build/rge/4_1_stitch.odb openroad -no_init -exit runs/trials/clone_count.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size 16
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
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach span {32 40 48} {
  set group_span [expr {$span * $dbu}]
  set total 0; set front 0; set frontregs 0
  foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    if {![llength $sinks]} continue
    set groups [split_group $sinks]
    incr total [llength $groups]
    if {[string match u_outq.g_front* [$gate getName]]} { incr front [llength $groups]; incr frontregs [llength $sinks] }
  }
  puts "span $span: clones $total, front FIFO gates' clones $front for $frontregs registers"
}
