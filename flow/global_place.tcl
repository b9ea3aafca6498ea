source flow/setup.tcl
open_database $build/2_3_scan.odb

global_placement -density $place_density -routability_driven -timing_driven

write_db $build/3_1_global.odb
