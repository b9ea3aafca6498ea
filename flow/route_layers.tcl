# Capacity that the global router holds back, by layer and over the register files. Sourced by the
# global routing stage and by the ECO, which routes the nets that it changed with the same settings.
#
# With 25% held back on every layer, two overflows on M4 at u_stage_ram_0's pin edge never cleared in
# 100 rounds, so M4 and above held back 12%. The first detailed route at 12% everywhere left most of its
# violations on M2 and M3 (end-of-line keep-out, shorts), where global routing had used 50% and 55%:
# those two layers hold back more.
# Run 7 (7,712 more flops, most in u_outq's front FIFO west of the descriptor RAMs) overflowed at 12%:
# 646 after ten rounds, 561 of them between x 140 and 180 um in the north band, where the macros block
# M1 to M4 and the traffic between the west logic and the east RAMs and ports crosses on M6. M4 now
# holds back 5% and M5 to M7 nothing; with the narrowed trunk rule that routed without overflow
# (runs/layout_run7.rst, section Global routing).
# Runs 11 and 12 did not converge in detailed routing, most violations on M2 to M4, whose demand had grown by
# 4 to 7% over run 10's with the rate mend while M5 to M7 carried 33%, 29% and 13%. With M2 at 35%, M3 at 32% and
# M4 at 18% run 13's tree routed without overflow after 9 extra rounds and put M2 to M4 at or below run 10's demand
# (runs/layout_run13.rst, section Layer adjustment trial).
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.12
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.32
set_global_routing_layer_adjustment M4 0.18
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0

# Over the two-port register files the hot-spot straps (flow/pdn.tcl) stand on M6 0.288 um wide in
# pairs on a 1.08 um pitch, which leaves a 0.408 um gap: about six M6 tracks that the global router
# counts as free, of which a wire with its spacing to both straps and the end-of-line keep-out can use
# about three. Run 8b's detailed router left 844 of its 2,372 violations on M6 after its later iterations, 658 of
# them over u_reassembly.u_state_ram_0 and u_splitter.u_state_ram_2 and over the descriptor RAMs
# (runs/layout_run8.rst, section Later iterations on the saved wires). M6 over each register file and
# its 1 um halo holds back half.
set regfile_m6_adjustment 0.5
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu) - 1.0}] \
      [expr {[$box yMin] / double($dbu) - 1.0}] [expr {[$box xMax] / double($dbu) + 1.0}] \
      [expr {[$box yMax] / double($dbu) + 1.0}]] -layer M6 -adjustment $regfile_m6_adjustment
  }
}
