Run 12: run 11's netlist with the front FIFO's box capped lower and larger gate clone groups
=============================================================================================

Run 11's detailed route did not converge (``layout_run11.rst``): after the tree the front FIFO's box held 84.5%
cell area, where run 9's held 77.0%, and the router still had 27,889 violations after its sixth iteration. Run 12
takes run 11's synthesized netlist, floorplan, grid and scan stages unchanged (commit 3c70e68's RTL) and starts
again from global placement with two changes:

* ``flow/global_place.tcl`` caps the front FIFO's box (x 40 to 180 um, y 120 um to the top) at 78 instead of the
  band's 85, which asks for about 55% of the box's sites (0.78 of the 0.70 density).
* ``flow/cts.tcl`` clones each clock gate for groups of at most 16 registers within 40 um instead of 32 um. On
  run 11's stitched placement this takes the clones from 8,764 to 7,315, and those of the front FIFO's gates from
  4,196 to 3,151 (``runs/trials/clone_count.tcl``).

The ECO (``flow/eco_sizing.tcl``) also gives useful skew to clock gate clones whose enable misses setup (the run
table's clones read -29.83 ps on run 11's global routes), under the same bounds as ``outq_room`` and with a hold
bound on the registers behind the clone. A trial of that step (``runs/trials/skew_trial.tcl``, with a hold bound
of 20 ps) on run 11's global routing database, on the placement estimate, put one buffer at
``u_outq.g_run[97].u_gate.u_cell_8``: its enable went from -2.69 to +16.34 ps, the launch side kept 339 ps, and the
hold of the registers behind it fell from 21.8 to 9.7 ps. The bound is 15 ps in the flow, so that one buffer leaves
about 3 ps.

Placement
---------

Global placement took 2,175 s (run 11: 2,358 s) and the placement repair ended at +0.52 ps with ideal clocks
(run 11: +0.47 ps). Cell area by box (``runs/trials/box_area.tcl``):

.. list-table::
   :header-rows: 1

   * - Box
     - Run 9, placement
     - Run 11, placement
     - Run 12, placement
   * - Front FIFO, x 40 to 150 um, y 120 um to the top
     - 59.8%
     - 64.7%
     - 60.7%
   * - East of it, x 150 to 178 um, y 126 to 166 um
     - 59.4%
     - 58.8%
     - 56.3%
   * - South of it, x 40 to 153 um, y 50 to 120 um
     - 64.6%
     - 69.7%
     - 72.4%

The cap moved about 380 um2 of cells out of the front box, most of them south of it.

Clock tree
----------

The tree stage (2,715 s, 8 threads, peak 6.0 GB) cloned the 479 gates into 7,395 (run 11: 8,764) and grouped the
1,032 ungated registers in 111 groups. ``scripts/clock_report.tcl`` on the tree before repair (``4_2_tree.odb``):

.. list-table::
   :header-rows: 1

   * - Run
     - Spread at FF (bar 46 ps)
     - Worst clock slew at TT (bar 60 ps)
     - Class means at FF (gated, ungated, SRAMs)
     - After the tree's repair
   * - 11
     - 36.2 ps
     - 43.4 ps
     -
     - setup -12.03 ps, hold +2.57 ps, 10,495 hold buffers
   * - 12
     - 35.2 ps, pass
     - 47.0 ps, pass
     - 292.7, 294.3, 303.9 ps
     - setup -19.92 ps (TNS -1,472.76 ps), hold +1.63 ps, 10,168 hold buffers

The larger groups raised the worst clock slew by 3.6 ps, at ``u_walker.buffer_context[7090]``. The setup repair
ended at -19.96 ps with 423 endpoints, the worst at ``u_outq.arrive_start``. Cell area by box on
``4_2_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Box
     - Run 9
     - Run 11
     - Run 12
   * - Front FIFO
     - 77.0%
     - 84.5%
     - 75.3%
   * - East of it
     - 80.1%
     - 67.2%
     - 63.6%
   * - South of it
     - 69.3%
     - 75.5%
     - 79.1%

Over 10 um bins (``runs/trials/bin_density.tcl``: cell area of the cells whose origin lies in the bin, macros left
out), 48 bins stand at 85% or more after the tree, against 100 on run 11's global routes. The cells that the cap
moved out of the front box stand along its south edge: the row of bins at y 110 to 120 um, x 50 to 150 um, holds
90% to 97%. The walker write buffer's area (x 110 to 180 um, y 0 to 50 um) holds 80% to 97%.
``runs/cts_run12.png`` shows ``4_2_cts.odb`` in the colours of the placement picture.

Global routing
--------------

``make global-route`` on ``4_2_cts.odb`` (4,732 s, 8 threads, peak 10.4 GB). The global router ended without
overflow after 8 extra rounds (run 11: 12), with 41.24% of the resources: M2 58.8%, M3 62.2%, M4 52.0%, M5 33.7%,
M6 29.2%, M7 13.6%, 2,853,375 um. The wire and the layer use are those of run 11, so the cap and the larger groups
moved the demand rather than reduced it. On the calibrated estimate:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold (worst of SS and FF)
     - Changes
   * - Global routes, before repair
     - -199.97 ps (run 11: -112.42 ps)
     - -11.68 ps (run 11: -36.48 ps)
     -
   * - Slew repair
     -
     -
     - 127 buffers on 80 nets, 3 cells resized
   * - Setup repair (8,127 endpoints)
     - -5.83 ps, 50 endpoints below the margin (run 11: -27.72 ps, 581)
     -
     - 1,217 cells resized (941 by threshold voltage), 100 buffers, 17 removed, 91 pin swaps, 8 clones; RSZ-0062
   * - Hold repair (3,706 endpoints)
     -
     - +8.00 ps
     - 3,723 hold buffers
   * - Saved ``5_1_grt.odb``
     - **-20.08 ps** (TNS -242.22 ps) at ``u_outq.u_frame_gate.u_cell_0/ENA`` (run 11: -29.83 ps, TNS -2,811.24 ps)
     - -0.33 ps at ``u_postq.port_data[30]/D`` (run 11: -4.29 ps)
     -

The worst endpoints are the enables of the frame gate's four clones (-20.08 to -18.79 ps), ``run_head`` and
``run_used`` of the run table (-18.17 to -1.77 ps), and run table gate clone enables (-12.33 ps and less). The
frame gate's path starts at ``u_outq.read_count[1]``, fans out through three buffers to the line metadata
select (78 loads) and runs through 16 cells, six of them RVT and one LVT, so the ECO's threshold voltage swaps
have room on it; the clone's clock arrives 96 ps ahead of ``read_count``'s. After the tree run 12 read 7.9 ps
worse than run 11 (-19.92 against -12.03 ps), and on the global routes 9.75 ps better.

Cell area on ``5_1_grt.odb``: the front FIFO's box 76.9% (run 11: 86.7%), east of it 64.5% (68.4%), south of it
79.8% (76.3%). Over 10 um bins, 55 stand at 85% or more (run 11: 100) and 27 at 90% or more (38), most of them
along the front box's south edge and in the walker write buffer's area.

Detailed routing has not been started: it needs the machine alone for about two hours (run 11's took 46.1 GB of
the 47 in its first iterations), and the session could not hold it together with the ECO. The next steps are
``make route``, whose first iterations are to be compared with run 10's and run 11's, then ``make eco``, ``make
eco2``, the final stage, the views and sign-off.

Not run on run 12: ``make place-report``, detailed routing and everything after it.
