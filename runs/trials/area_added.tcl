# Cell area that a later stage added in one box, by kind of cell (the run 8 record's figures).
# usage: BEFORE=3_place.odb AFTER=4_2_cts.odb BOX="150 126 178 166" openroad -no_init -exit runs/trials/area_added.tcl
lassign $::env(BOX) x0 y0 x1 y1

proc cells_in_box {block} {
  global x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set cells [$inst getName] [list [$master getName] $area]
  }
  return $cells
}

read_db $::env(BEFORE)
set before [cells_in_box [ord::get_db_block]]
set after_db [odb::dbDatabase_create]
odb::read_db $after_db $::env(AFTER)
set after [cells_in_box [[$after_db getChip] getBlock]]

set kinds [dict create]
dict for {name cell} $after {
  lassign $cell master area
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_area
    if {$old_master eq $master} {
      set kind unchanged
    } else {
      set kind resized
      set area [expr {$area - $old_area}]
    }
  } elseif {[string match "*u_gate*" $name]} {
    set kind "gate clones"
  } else {
    regsub {[0-9_]+$} $name "" kind
  }
  if {![dict exists $kinds $kind]} { dict set kinds $kind 0.0 }
  dict set kinds $kind [expr {[dict get $kinds $kind] + $area}]
}
foreach {kind area} [lsort -stride 2 -index 1 -real -decreasing $kinds] {
  puts [format "%9.1f um2  %s" $area $kind]
}
