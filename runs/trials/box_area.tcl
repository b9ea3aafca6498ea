# Cell area in the boxes of the run records (macros taken out of each box's area, fill and decap left out).
# usage: DB=... openroad -no_init -exit runs/trials/box_area.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x0 y0 x1 y1} {front 40 120 150 207.36 east 150 126 178 166 south 40 50 153 120} {
  set a 0.0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock]} continue
    set b [$inst getBBox]
    set cx [expr {([$b xMin]+[$b xMax])/2.0/$dbu}]; set cy [expr {([$b yMin]+[$b yMax])/2.0/$dbu}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1 && ![string match "FILL*" [$m getName]] && ![string match "DECAP*" [$m getName]]} {
      set a [expr {$a + [$m getWidth]*[$m getHeight]/double($dbu*$dbu)}]
    }
  }

  # macro area inside the box
  set ma 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set ix0 [expr {max($x0, [$b xMin]/double($dbu))}]; set ix1 [expr {min($x1, [$b xMax]/double($dbu))}]
    set iy0 [expr {max($y0, [$b yMin]/double($dbu))}]; set iy1 [expr {min($y1, [$b yMax]/double($dbu))}]
    if {$ix1 > $ix0 && $iy1 > $iy0} { set ma [expr {$ma + ($ix1-$ix0)*($iy1-$iy0)}] }
  }
  set free [expr {($x1-$x0)*($y1-$y0) - $ma}]
  puts [format "%s %.1f%% (%.0f um2 of cells on %.0f um2 free)" $name [expr {100*$a/$free}] $a $free]
}
