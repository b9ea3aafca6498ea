source flow/settings.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, fill left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The same solution as the floorplan's: a 1.5:1 die whose core, less the margin, holds the cells
# and macros at the utilization, with the core height on 2.16 um steps and its width on 0.432 um.
set core_target [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
set m $core_margin
set a $aspect_ratio
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set best 1e9
foreach steps [list [expr {floor(($die_height - 2.0 * $m) / 2.16)}] [expr {ceil(($die_height - 2.0 * $m) / 2.16)}]] {
  set height [expr {$steps * 2.16}]
  set area_width [expr {$core_target / $height}]
  set aspect_width [expr {$a * ($height + 2.0 * $m) - 2.0 * $m}]
  set width [expr {round(sqrt($area_width * $aspect_width) / 0.432) * 0.432}]
  set utilization_error [expr {abs($core_target * $utilization / ($width * $height) - $utilization) / $utilization_tolerance}]
  set aspect_error [expr {abs(($width + 2.0 * $m) / ($height + 2.0 * $m) / $a - 1.0) / $aspect_tolerance}]
  set error [expr {max($utilization_error, $aspect_error)}]
  if {$error < $best} {
    set best $error
    set core_height $height
    set core_width $width
  }
}
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]

set die [$block getDieArea]
puts [format "database die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "cell_area %.1f um2 tap_area %.1f um2 macro_area %.1f um2" $cell_area $tap_area $macro_area]
puts [format "core %.3f x %.3f um, utilization %.4f" $core_width $core_height \
  [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline %.3f x %.3f um, die_area_um2 %.1f, aspect %.4f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
