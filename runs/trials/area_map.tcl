# Cell area and pin density in bins of one area, and the cells of a spot in it by hierarchy and master
# (the run 8 record's figures).
# usage: DB=... AREA="x0 y0 x1 y1 step" SPOT="x0 y0 x1 y1" openroad -no_init -exit runs/trials/area_map.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(AREA) x0 y0 x1 y1 step
lassign $::env(SPOT) sx0 sy0 sx1 sy1
array set area {}; array set pins {}
set hier [dict create]; set masters [dict create]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m getType] ne "CORE" && ![string match "CORE*" [$m getType]]} { continue }
  if {[string match "*FILLER*" [$m getName]] || [string match "TAPCELL*" [$m getName]] || [string match "DECAP*" [$m getName]]} { continue }
  set bb [$inst getBBox]
  set cx [expr {([$bb xMin]+[$bb xMax])/2.0/$dbu}]; set cy [expr {([$bb yMin]+[$bb yMax])/2.0/$dbu}]
  if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
  set k "[expr {int(($cx-$x0)/$step)}],[expr {int(($cy-$y0)/$step)}]"
  set a [expr {[$m getWidth]*[$m getHeight]/double($dbu*$dbu)}]
  set area($k) [expr {[info exists area($k)] ? $area($k)+$a : $a}]
  set n 0; foreach it [$inst getITerms] { if {![$it isSpecial] && [$it getNet] ne "NULL"} {incr n} }
  set pins($k) [expr {[info exists pins($k)] ? $pins($k)+$n : $n}]
  if {$cx >= $sx0 && $cx < $sx1 && $cy >= $sy0 && $cy < $sy1} {
    set name [$inst getName]
    set h [lindex [split $name .] 0]
    if {[regexp {^(u_\w+)\.(\w+)} $name -> a1 b1]} { set h "$a1.$b1" }
    dict incr hier $h
    dict incr masters [$m getName]
  }
}
puts "cell area % (rows from north), bins of $step um from x $x0"
for {set j [expr {($y1-$y0)/$step-1}]} {$j >= 0} {incr j -1} {
  set row [format "%4d" [expr {$y0+$j*$step}]]
  for {set i 0} {$i < ($x1-$x0)/$step} {incr i} {
    set k "$i,$j"; set a [expr {[info exists area($k)] ? $area($k) : 0}]
    append row [format " %3.0f" [expr {100.0*$a/($step*$step)}]]
  }
  puts $row
}
puts "pins per um2"
for {set j [expr {($y1-$y0)/$step-1}]} {$j >= 0} {incr j -1} {
  set row [format "%4d" [expr {$y0+$j*$step}]]
  for {set i 0} {$i < ($x1-$x0)/$step} {incr i} {
    set k "$i,$j"; set p [expr {[info exists pins($k)] ? $pins($k) : 0}]
    append row [format " %4.1f" [expr {$p/double($step*$step)}]]
  }
  puts $row
}
puts "spot by hierarchy:"
foreach {k v} [lsort -stride 2 -index 1 -integer -decreasing [dict get $hier]] { puts "  $v $k" }
puts "by master:"
set i 0
foreach {k v} [lsort -stride 2 -index 1 -integer -decreasing [dict get $masters]] { puts "  $v $k"; if {[incr i] > 15} break }
