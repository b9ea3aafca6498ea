# Trial outside the flow (runs/layout_run7.rst, section Detailed routing): the detailed routing stage of
# flow/detail_route.tcl on the global routing database, stopped after the router's first iteration, so that
# its violation report gives the kinds, layers and places of the violations.
# Run from the repository: FLOW_HOME=... FLOW_VT="LVT RVT SLVT" FLOW_BUILD=build/rge TRIAL_OUT=DIR \
#   openroad -no_init -exit runs/trials/drt_iter0.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/5_1_grt.odb
set fillers {}
foreach vt $threshold_voltages {
  set tag [vt_tag $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
set_thread_count 14
detailed_route -output_drc $::env(TRIAL_OUT)/drc.rpt -droute_end_iter 1 -or_seed 1 -verbose 1
