source flow/setup.tcl
open_database $build/2_3_scan.odb

# Run 7 placed u_outq's front FIFO west of the descriptor RAMs at 67.5% cell area (x 40 to 153 um,
# y 120 um to the core's top edge), and the clock tree and repairs took that box to 88% by global
# routing, where the detailed router did not converge (runs/layout_run7.rst). The box is capped for
# global placement as the band is (flow/floorplan.tcl); the detailed placement stage deletes the cap.
# In run 8b the placer moved the cells that the cap kept out to its east edge: x 150 to 178 um, y 126
# to 166 um held 67% cell area after placement and 87% after the clock tree (126.5 um2 of gate clones,
# 32 of hold buffers, 43 of repair buffers and 14 of trim buffers on 1,120 um2), and 1,060 of the
# 2,372 violations that the detailed router left (runs/layout_run8.rst, section Later iterations on the
# saved wires). The box now reaches x 180 um, east of the descriptor RAMs.
# Run 11's front FIFO (116 entries) filled the box to 64.7% at the band's cap of 85, and the tree stage took it
# to 84.5% (3,660 gate clones, 5,215 hold buffers), where the detailed router still had 27,889 violations after
# its sixth iteration (runs/layout_run11.rst). The box is capped lower than the band, so that it ends near run 9's
# 60% after placement.
set front_max_density 78
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
create_blockage -region [list 40.0 120.0 180.0 [expr {[[[ord::get_db_block] getCoreArea] yMax] / double($dbu)}]] \
  -max_density $front_max_density

# Timing-driven alone: the routability mode inflated cells without reaching its target, and routed
# globally with more wire and less slack than the same netlist placed for timing alone.
global_placement -density $place_density -timing_driven

write_db $build/3_1_global.odb
