First placements of the full netlist
====================================

Three runs took the full RTL through synthesis, floorplan, grid, scan flops and placement. The RTL
changed between them, so each one also has its own netlist. Timing is the flow's own analysis at the
slow corner with ideal clocks, scan flops, clock gates, 5% derates, 28 ps of setup uncertainty and
parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - Flops
     - Core (um)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 1
     - 105,155
     - 30,187
     - 276.9 x 183.6
     - -4.2
     - -32.9
     - 28
   * - 2
     - 101,007
     - 28,426
     - 271.3 x 181.4
     - -3.9
     - -28.8
     - 16
   * - 3
     - 101,914
     - 28,668
     - 273.5 x 181.4
     - -24.4
     - -87.3
     - 26

Repair slack
------------

In run 1, repair_timing ended with::

   final |  8 | 1641 | 95 | 27 | 54 | +0.1% | -191.735 | -67047.8 | -102161.6 | 1350 | u_splitter.walk\[320\]$_SDFF_PP0_/D

A fresh session on the database that it wrote found no setup violation, and a second repair_timing
there reported ``RSZ-0098 No setup violations found``. The estimate had been taken once, before
repair_design, and the repair worked on it after the tie cells, port buffers and repair_design had
changed the nets. The repair stage now estimates the parasitics again just before repair_timing. In
run 3 the repair then ended at +0.2 ps, and it resized 1,376 cells where run 1 had resized 1,641.

Outline
-------

Run 2 failed the floorplan check::

   outline 275.616 x 185.760 um, aspect 1.4837
   FAIL outline aspect is 1.4837, not 1.50 with the long side east to west

The core height is kept to 2.16 um steps, so that the rows fill the core and the north macros keep
their pins on M4 tracks, and the width was fitted to the area alone. One height step moves the aspect
ratio by about 1.2%, which is more than the check's 1%. A core height on 0.048 um steps was tried
next, but initialize_floorplan cuts the core down to whole rows, which left the north macros outside
it. The width is now taken between the width that meets the area and the width that meets the aspect
ratio, which shares the error, and of the two heights next to the solution the one with the smaller
error is kept. Run 3 came out at a utilization of 0.5581 and an aspect ratio of 1.4953, both inside
the check's tolerances (0.56 +/- 0.005 and 1.5 +/- 1%).

Run 3
-----

The worst path starts at the walker's write buffer select and ends at its context input register::

   u_walker.buffer_pick[9]$_SDFF_PP0_/QN   60.8
   place12660/Y (BUFx5)    fanout 15       109.0
   place12654/Y (BUFx6f)   fanout 27       205.8
   place12653/Y (BUFx3)                    334.6
   load_slew16563/Y (BUFx16f)              386.3
   wire16562/Y (BUFx16f)   fanout 18       452.9
   ...
   u_walker.context_in[36]$_DFF_P_/D       901.9   slack -24.4

Half of the path is the buffer tree of one select bit that drives the 256-bit context mux, so a copy
of the select register for each group of lanes would remove most of it.

.. list-table::
   :header-rows: 1

   * - Start unit
     - End unit
     - Endpoints
     - TNS (ps)
     - Worst (ps)
   * - u_walker
     - u_walker
     - 9
     - -65.3
     - -24.4
   * - u_splitter
     - u_splitter
     - 15
     - -20.7
     - -2.7
   * - u_splitter
     - registers between units
     - 2
     - -1.3
     - -1.2

Not run here: clock tree, routing, hold analysis and the fast corner. The SRAM views are typical only,
so every figure that includes a macro arc is an estimate.
