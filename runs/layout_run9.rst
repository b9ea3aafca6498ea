Run 9: the front FIFO's cap to x 180 um, and M6 held back over the register files
==================================================================================

Run 8b's detailed router did not converge. After its later iterations it left 2,372 violations, 1,060 of them
east of the front FIFO's capped box and 918 over the south-west state RAMs, most of those on M6
(``layout_run8.rst``, section Later iterations on the saved wires). Run 9 takes the same frozen RTL, outline,
floorplan and grid from the scan stage on, with three changes:

* ``flow/global_place.tcl`` caps the box x 40 to 180 um, y 120 um to the core's top edge (it ended at x 153 um),
  so the front FIFO's cells that the cap pushed out no longer gather on its east edge.
* ``flow/route_layers.tcl``, sourced by global routing and the ECO, holds back half of M6 over each
  two-port register file and its 1 um halo, where the hot-spot straps leave a 0.408 um gap in each 1.08 um pitch.
* ``flow/scan.tcl`` names the scan enable tree's nets ``scan_en_net_*``, apart from their buffers, so that
  their parasitics are read.

Detailed routing now runs in one stage to convergence, ending after iteration 20 at most, since the router on
saved wires begins its schedule again.

Placement
---------

Cell area by box after legalization (``runs/trials/box_area.tcl`` on ``3_place.odb``, the same netlist):

.. list-table::
   :header-rows: 1

   * - Box
     - Run 8b
     - Run 9
   * - Front FIFO, x 40 to 150 um, y 120 um to the top
     - 59.4%
     - 59.8%
   * - East of it, x 150 to 178 um, y 126 to 166 um
     - 68.3%
     - 59.4%
   * - South of the front box, x 40 to 153 um, y 50 to 120 um
     - 64.8%
     - 64.6%

Global placement took 2,075 s, and the placement repair ended at +0.47 ps with ideal clocks (run 8b +0.05 ps).
