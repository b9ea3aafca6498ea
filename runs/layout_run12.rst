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

Detailed routing
----------------

``make route`` on ``5_1_grt.odb`` (14 threads). Violations after each iteration, against runs 10 and 11:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 10
     - Run 11
     - Run 12
   * - 0
     - 127,928
     - 196,213
     - 180,115
   * - 1
     - 42,091
     - 97,404
     - 81,874
   * - 2
     - 39,149
     - 99,009
     - 82,081
   * - 3
     - 6,551
     - 44,460
     - 35,947
   * - 4
     - 2,626
     - 33,307
     - 28,242
   * - 5
     - 1,388
     - 27,889
     - 24,776
   * - 6
     -
     - stopped
     - 22,399
   * - 7
     -
     -
     - 20,969
   * - 8
     -
     -
     - 19,111
   * - 9
     -
     -
     - 18,080
   * - 10
     -
     -
     - 13,463

After iteration 5 the violations lay on every layer from M2 to M7 (M4 7,807, M3 6,237, M2 3,983, M5 2,687, M6
1,101, cut spacing 2,287), most of them end-of-line keep-outs (10,759) and shorts (6,983), as in run 11. After
iteration 10 the split was the same at about half the count (M4 4,536, M3 3,371, M2 2,192; keep-outs 6,095, shorts
3,402). Iterations 0 to 2 took 29, 27 and 19 minutes and iterations 3 to 7 six to fourteen. The router's memory
peaked at 45.8 GB in iteration 2, against the machine's 47, and a 16 GB swap file was added on the machine then, so
that the kernel would not end the stage. Iterations 8 to 10 ran beside run 13's tree stage and took 9, 13 and 19
minutes, with up to 3.6 GB of the router's memory in swap.

The stage was stopped in iteration 11, 3 h 15 min after it began. Falling by a tenth to a quarter an iteration,
the count would still have stood in the thousands at the bounded schedule's end (iteration 20), where run 10 left
6, and the remaining iterations would have taken the time that run 13's global routing needed. No routed database
of run 12 exists, and the router writes its report only at the stage's end, so the violations were not mapped by
place. Run 12 is the second layout of this netlist whose detailed route did not converge.

Where the added cells come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The standard cells fill 64.3% of the core outside the macros after placement, 72.0% after the tree stage and 73.0%
on the global routes (``runs/trials/hold_sinks.tcl``). Of the 3,990 um2 that the tree stage adds, the 7,395 gate
clones (ICGx4, 0.306 um2 each) take 2,263 um2 in place of the 479 gates, and its 10,168 hold buffers 741 um2. On
the global routes the 13,891 hold buffers take 1,012.7 um2: 10,235 drive a scan input, 2,228 another hold buffer,
and 882 a data input of logic.

``runs/trials/hop_clocks.tcl`` traces every scan hop back through its hold buffers and compares the clock nets
of its two registers:

.. list-table::
   :header-rows: 1

   * - Database
     - Hops within one clock net
     - Hops between clock nets
   * - ``4_1_stitch.odb`` (gates before cloning)
     - 42,823
     - 13,190
   * - ``5_1_grt.odb``, with hold buffers
     - 1
     - 10,297
   * - ``5_1_grt.odb``, without
     - 29,087
     - 16,628

No hop within a clone needed a hold buffer. The stitch keeps the registers of one gate together within each tile of
four bands, but the clones split each gate's registers by place over 40 um, across the tiles, so that half the hops
join two clones. A hop whose capture clone is clocked later than its launch clone by more than the hop's own delay,
less the OCV on the two branches, misses hold at FF, and 38% of such hops took a buffer, most of them in the
register-dense areas where the router struggles.

Scan order for run 13
~~~~~~~~~~~~~~~~~~~~~

``flow/scan_order.tcl`` orders each tile of a chain again once the tree is built and trimmed: the registers of
one clone stay together in their stitched order, and the clones follow one another from the latest mean arrival
at SS to the earliest, so that a hop between two clones in a tile launches no earlier than it captures. The first
and last register of each chain stay in place, so the stitch report's chain ends hold. On run 12's tree before
repair (``runs/trials/scan_order_trial.tcl``, placement estimate, both corners):

.. list-table::
   :header-rows: 1

   * - Scan order
     - Scan inputs below 0 ps of hold
     - Below 5 ps (the tree's hold margin)
     - Scan hop length
   * - Run 12 (stitch)
     - 3,633
     - 7,454
     - 293,143 um
   * - Clone order in each tile
     - 989
     - 2,742
     - 304,179 um

Of the 2,742 hops left below 5 ps, 1,235 launch from a register clocked earlier than the capture at SS: the hops
between tiles, and hops between clones whose mean arrivals are close. The other 1,496 launch later, by less than
the OCV on their branches, and 11 come from the scan input ports. The reorder reconnected 26,636 scan inputs and
added 11,036 um of scan hop length (3.8%), about 0.4% of the signal wire.

Run 13 (``layout_run13.rst``) takes run 12's stitched placement and builds the tree again with this scan order.

Not run on run 12: ``make place-report``, the rest of detailed routing and everything after it.
