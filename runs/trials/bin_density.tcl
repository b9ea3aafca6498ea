# Cell area and signal pins of the cells whose origin lies in each 10 um bin (fill, decap, taps and macros left out).
# usage: DB=... OUT=bins.txt openroad -no_init -exit runs/trials/bin_density.tcl; each line: x,y pins area_share
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set die [$block getDieArea]
puts "die [expr {[$die xMax]/double($dbu)}] x [expr {[$die yMax]/double($dbu)}]"
array set pins {}
array set area {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set name [$m getName]
  if {[string match FILL* $name] || [string match DECAP* $name] || [string match TAP* $name]} continue
  lassign [$inst getLocation] x y
  set k "[expr {$x / $bin}],[expr {$y / $bin}]"
  set n 0
  foreach it [$inst getITerms] { if {[$it getNet] ne "NULL" && ![[$it getNet] isSpecial]} {incr n} }
  if {![info exists pins($k)]} { set pins($k) 0; set area($k) 0 }
  incr pins($k) $n
  set area($k) [expr {$area($k) + [$m getWidth] * double([$m getHeight])}]
}
set f [open $::env(OUT) w]
foreach k [array names pins] {
  puts $f "$k $pins($k) [format %.4f [expr {$area($k) / double($bin*$bin)}]]"
}
close $f
