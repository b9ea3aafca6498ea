set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/5_2_route.odb

# The detailed router goes on from the wires that the detailed routing stage saved after its iteration
# 12. It keeps every routed net as it is for its first three iterations and then repairs the
# violations that it finds on them. The fill cells are already placed.
# The router writes nothing before its end, and on run 8b its iterations after the twelfth took 9 to
# 16 minutes each for about 5% fewer violations each, so this stage ends after its iteration 10
# (eleven iterations, the last eight of them repairs), to end inside a session.
# On the saved wires the router stopped on two scan pins without an access point (DRT-1231), so the
# nets on such pins lose their wires and the router runs again (flow/route_retry.tcl).
source flow/route_retry.tcl
set_thread_count 14
route_with_retries $build/logs/5_2_route_end.log $build/reports/5_2_route_end_drc.rpt 10

check_supplies
write_db $build/5_2_route_end.odb
