# Saves a stage's database as text that another machine can build it again from: its DEF, and the
# global routing guides of every net, which the DEF does not carry. The kit's technology and cells are
# not saved; flow/resume.tcl reads them from the platform, as the floorplan stage does.
# inputs: FLOW_BUILD, CHECKPOINT_STAGE (a database name in the build, such as 5_1_grt), CHECKPOINT_OUT
set stage $::env(CHECKPOINT_STAGE)
set out $::env(CHECKPOINT_OUT)
read_db $::env(FLOW_BUILD)/$stage.odb
set block [ord::get_db_block]
write_def $out/$stage.def

# One line per guide, a Tcl list: net, layer, via layer, box in database units, and the guide's
# congested, jumper and connected-to-terminal flags, in the order the database holds them.
set file [open $out/$stage.guides w]
set guides 0
set guided_nets 0
foreach net [$block getNets] {
  set list [$net getGuides]
  if {[llength $list] == 0} {
    continue
  }
  incr guided_nets
  foreach guide $list {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    puts $file [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    incr guides
  }
}
close $file
puts "checkpoint $stage: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  $guides guides on $guided_nets nets"
