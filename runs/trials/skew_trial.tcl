# The useful skew step of flow/eco_sizing.tcl alone, on a database with the placement estimate.
# usage: DB=build/rge/5_1_grt.odb FLOW_BUILD=build/rge FLOW_HOME=... FLOW_VT=... openroad -no_init -exit runs/trials/skew_trial.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count 4
open_database $::env(DB)
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_checks -path_delay max -format slack_only

set f [open flow/eco_sizing.tcl]
set text [read $f]
close $f
set first [string first "# Useful skew\n" $text]
set last [string first "puts \"useful skew buffers:" $text]
set last [string first "\n" $text $last]
eval [string range $text $first $last]

report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
