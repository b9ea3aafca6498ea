source flow/setup.tcl
open_database $build/3_1_global.odb

# one tie cell for each load, placed next to it
set tag [vt_tag [lindex $threshold_voltages 0]]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_$tag/H]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_$tag/L]

# every port through one buffer
buffer_ports -inputs -outputs
estimate_parasitics -placement

repair_design -verbose

# Slack seen inside repair_timing drifted 200 ps from a fresh analysis of the same database when
# it ran on the estimate from before repair_design, so the estimate is taken again here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

global_connect
check_supplies
write_db $build/3_2_repair.odb
