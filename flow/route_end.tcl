set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/5_2_route.odb

# The detailed router goes on from the wires that the detailed routing stage saved after its iteration
# 12. It keeps every routed net as it is for its first three iterations and then repairs the
# violations that it finds on them. The fill cells are already placed.
set_thread_count 14
detailed_route -output_drc $build/reports/5_2_route_end_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

check_supplies
write_db $build/5_2_route_end.odb
