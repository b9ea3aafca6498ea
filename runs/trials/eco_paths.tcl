# The worst setup path and the worst slew net of the ECO route's database on its extracted wires, at SS.
# usage: FLOW_HOME=... FLOW_VT="LVT RVT SLVT" FLOW_BUILD=build/rge openroad -no_init -exit runs/trials/eco_paths.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_database $build/5_3_eco.odb
read_spef -corner slow $build/5_3_eco.spef
report_checks -path_delay max -scenes slow -to [get_pins u_outq.u_desc_ram_0.g_128x64.u_ram/wdata_in[10]] \
  -fields {cap slew fanout input_pin net} -digits 1
report_checks -path_delay max -scenes slow -through [get_pins u_outq.g_front[9].u_gate.u_cell_35/SE] \
  -fields {cap slew fanout net} -digits 1
