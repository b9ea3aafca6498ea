# Trial outside the flow (runs/layout_run7.rst, section Detailed routing): cell area, cell counts and pins by
# unit in three boxes of the global routing database. Run from the repository: openroad -no_init -exit runs/trials/region_density.tcl
read_db build/rge/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc unit {name} {
  set parts [split $name .]
  if {[llength $parts] > 1} {
    set u [lindex $parts 0]
    set second [lindex $parts 1]
    regsub {\[.*} $second {} second
    regsub {\$.*} $second {} second
    return "$u.$second"
  }
  if {[string match clkbuf* $name] || [string match clknet* $name]} { return clock }
  if {[string match hold* $name]} { return hold }
  return top
}
foreach {label x0 y0 x1 y1} {hot 40 120 160 207 rest_north 160 120 311 207 south 2 2 311 120} {
  array unset area; array unset cnt; array unset pins
  set total 0; set tp 0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m isFiller] || [string match *DECAP* [$m getName]] || [string match *TAP* [$m getName]]} { continue }
    lassign [$inst getLocation] x y
    set x [expr {double($x)/$dbu}]; set y [expr {double($y)/$dbu}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} { continue }
    set a [expr {double([$m getWidth])*[$m getHeight]/$dbu/$dbu}]
    set u [unit [$inst getName]]
    if {[string match hold* [$inst getName]] || [string match *hold* [$inst getName]]} { set u hold }
    set np [llength [$inst getITerms]]
    if {![info exists area($u)]} { set area($u) 0; set cnt($u) 0; set pins($u) 0 }
    set area($u) [expr {$area($u)+$a}]; incr cnt($u); incr pins($u) $np
    set total [expr {$total+$a}]; incr tp $np
  }
  set box [expr {($x1-$x0)*($y1-$y0)}]
  puts [format "%s: box %.0f um2, cell area %.0f um2 (%.1f%%), pins %d (%.1f per um2)" $label $box $total [expr {100*$total/$box}] $tp [expr {$tp/$box}]]
  foreach u [lsort [array names area]] {
    if {$area($u) > 0.03*$total} { puts [format "  %-28s %7d cells %8.0f um2 %7d pins" $u $cnt($u) $area($u) $pins($u)] }
  }
}
