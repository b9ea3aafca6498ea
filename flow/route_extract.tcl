set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/5_2_route.odb

# Extraction drops the router's patches, so it runs in a session of its own and the ECO reads its SPEF.
# Its log is 5_2_extract.log: as 5_2_route.spef it wrote 5_2_route.log over the detailed routing log.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_extract.spef
