# Builds a stage's database again from the text that flow/checkpoint.tcl saved: the kit's technology,
# cells and macros as the floorplan stage reads them, the DEF, and the global routing guides.
# inputs: FLOW_HOME, FLOW_VT, FLOW_BUILD, CHECKPOINT_STAGE, CHECKPOINT_IN (folder of the saved text)
source flow/settings.tcl
proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}
set stage $::env(CHECKPOINT_STAGE)
set in $::env(CHECKPOINT_IN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_voltages {
  read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $in/$stage.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The database lists a net's guides last created first, so they are created from the end of the file
# back, which gives each net its saved order.
set file [open $in/$stage.guides r]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set guides 0
set guided_nets {}
foreach line [lreverse $lines] {
  if {$line eq ""} {
    continue
  }
  lassign $line name layer_name via_name x0 y0 x1 y1 congested jumper to_term
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "guide of a net that the DEF does not hold: $name"
  }
  # A guide is created with both of its layers; the database takes no guide without a via layer.
  set layer [$tech findLayer $layer_name]
  set via_layer [$tech findLayer $via_name]
  if {$layer eq "NULL" || $via_layer eq "NULL"} {
    error "guide on an unknown layer: $line"
  }
  set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
  incr guides
  dict set guided_nets $name 1
}
# The supply connection rules live in the database, not in the DEF, and the stages after the grid run
# global_connect on the fill and buffers that they add, so the rules of flow/pdn.tcl are set again here.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
if {[llength [$block getGlobalConnects]] != 2} {
  error "the supply connection rules were not set"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

puts "resumed $stage: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  $guides guides on [dict size $guided_nets] nets"
write_db $::env(FLOW_BUILD)/$stage.odb
