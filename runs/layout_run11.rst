Run 11: the RTL of the rate mend, laid out with the committed flow
==================================================================

The rate mend (commit 821e4da) deepens the ``desc_`` skid to 8 entries, the line FIFO to 15 lines, the
descriptor front FIFO to 116 entries (room 5), the walker's write buffer to 32 entries and the frame prefetch
to 42 frames. Every layout before this one is of the RTL before the mend, so run 11 starts again from
synthesis, with the flow scripts as run 10b left them (global placement with the front FIFO's capped box, the
clock tree with its trim buffers, global routing on the calibrated estimate, detailed routing, the two ECO
rounds by threshold voltage swaps and the final stage). The outline, the floorplan and the grid are unchanged.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (RTL b2776e1)
     - Run 11, commit 821e4da
     - Run 11, with the run count fix
   * - Logic cells (limit 165,000)
     - 151,401
     - 163,803
     - 164,288
   * - Flops
     - 51,282
     - 56,029
     - 56,029
   * - Clock gates
     - 448
     - 479
     - 479

Sizes that the mend first tried gave more: the line FIFO at 16 with a front room of 10 and 33 write buffer
entries gave 167,308 logic cells, and a line FIFO of 15 with a front room of 9 gave 164,773 in a trial and
165,196 in the flow, where the only further change was the line bound of ``POST_RESERVE`` (16, not 15). Yosys
and ABC move the count by some hundreds on small changes, so the mend took the front room of 5.

First placement
---------------

Global placement of commit 821e4da took 2,549 s, and the placement repair ended at -50.08 ps with ideal clocks
at one endpoint, ``outq_room`` (run 9: +0.47 ps). On ``3_place.odb`` with the placement estimate::

   Startpoint: u_outq.read_count[3]$_SDFF_PP0_
   Endpoint: outq_room$_SDFF_PP0_
     26   38.9   14.5   23.5  168.0 v place21076/Y (BUFx12f_ASAP7_75t_SL)
                204.6   67.8  235.8 v place21074/A (BUFx12f_ASAP7_75t_SL)
   ...
                             -56.0   slack (VIOLATED)

``read_count`` selects the line metadata of the line being read (a 256-way select over the flops beside the
four staging macros), whose first-line flag gives ``run_taken``, which the room's run count subtracts. The
select tree spans the staging columns, and one of its nets carried 67.8 ps of wire. The worst paths to
``outq_room`` from its other inputs kept more: ``write_count`` +55.8 ps, the metadata flops +59.8 ps,
``bad_pending`` +63.3 ps, ``queue_fill`` +78.8 ps and ``front_count`` +96.3 ps. Three walker pick copies
missed by 3.3 ps.

The room now compares the run count without the run freed in the cycle (``run_claimed``), which is one run more
cautious in that cycle and takes the metadata select off the room's path. The flow started again from
synthesis.

Placement
---------

With the run count fix (commit 3c70e68) global placement took 2,358 s, and the placement repair ended at
+0.47 ps with ideal clocks and no endpoint left (the worst ``u_outq.g_run[112].stored[21]``). The floorplan
check reads 63.31% of the core for the synthesized cells, taps and macros (run 7: 59.43%), a listed miss, and
passes the rest. The chain check passes on the stitched placement: 16 chains of 3,501 or 3,502 flops (0.03%),
56,029 scan flops. ``signoff run --early`` on ``3_place.odb`` passes its placement, exceptions, constrained and
sdc checks. ``runs/place_run11.png`` shows ``3_place.odb`` (``scripts/layout_picture.tcl`` and
``scripts/layout_picture.py``): macros purple, registers green, buffers orange, other logic blue.

Clock tree
----------

The tree stage cloned the 479 gates into 8,764 and grouped the 1,032 ungated registers in 131 groups; two trim
passes added 976 and 358 buffers. ``scripts/clock_report.tcl`` on the tree before repair (``4_2_tree.odb``):

.. list-table::
   :header-rows: 1

   * - Run
     - Spread at FF (bar 46 ps)
     - Worst clock slew at TT (bar 60 ps)
     - Class means at FF (gated, ungated, SRAMs)
   * - 9
     - 32.9 ps
     - 43.2 ps
     - 281.2, 285.1, 292.3 ps
   * - 11
     - 36.2 ps, pass
     - 43.4 ps, pass
     - 293.6, 296.2, 306.8 ps

Before repair the tree read hold -50.8 ps at FF on 4,703 endpoints, 4,173 of them scan inputs. The stage's
repair then mended 285 slew and capacitance misses with 1,755 buffers, and setup repair started at -348.9 ps on
10,497 endpoints, most of them enables of the gate clones of ``u_outq``'s front FIFO and run table, and ended
at -11.32 ps with 140 endpoints under its 5 ps margin (worst ``u_outq.g_run[106].u_gate.u_cell_2/ENA``; run 9:
-7.16 ps). For a while the worst was the enable of ``u_outq.u_frame_gate``, which takes the first-line flag
from the line metadata that ``read_count`` selects.
Hold repair inserted 10,495 buffers (run 9: 9,122), and after legalization the stage read on the placement
estimate::

   worst slack max -12.03
   worst slack min 2.57
   tns max -256.83
   tns min 0.00

The stage took 3,837 s at 8 threads (peak 6.1 GB).

Global routing
--------------

``make global-route`` on ``4_2_cts.odb`` (6,630 s, 8 threads, peak 10.4 GB). The global router ended without
overflow after 12 extra rounds, with 41.3% of the resources (run 10: 36.9%): M2 59.1%, M3 62.1%, M4 51.9%,
M5 33.7%, M6 29.1%, M7 13.9%, 2,859,203 um (run 10: 2,568,451 um). On the calibrated estimate:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold (worst of SS and FF)
     - Changes
   * - Global routes, before repair
     - -112.42 ps (run 10: -91.47 ps)
     - -36.48 ps (run 10: -6.10 ps)
     -
   * - Slew repair
     -
     -
     - 232 buffers on 133 nets, 7 cells resized
   * - Setup repair (10 ps margin, 4,629 endpoints)
     - -27.72 ps, 581 endpoints below the margin
     -
     - 978 cells resized (746 by threshold voltage), 221 buffers, 35 removed, 94 pin swaps, 3 clones; RSZ-0062
   * - Hold repair (8 ps margin, 4,230 endpoints)
     -
     - -4.29 ps; RSZ-0064
     - RSZ-0032 reports 64 hold buffers, while the repair's own table counted 4,177 in its last iteration and
       area +0.7% (not read further)
   * - Saved ``5_1_grt.odb``
     - **-29.83 ps** (TNS -2,811.24 ps) at ``u_outq.g_run[97].u_gate.u_cell_8/ENA``
     - -4.29 ps at ``u_reassembly.s4_first/SI``
     - a few ``SE`` pins of front FIFO registers over the 320 ps slew limit by under 1 ps

The ten worst setup endpoints are all enables of the run table's gate clones in ``u_outq`` (``g_run[*]``), from
-29.83 to -21.21 ps. ``outq_room``, run 10's one endpoint left at this stage (-40.60 ps), is no longer among
them. The run table's gate enables decide in the cycle whether a new run takes an entry, from the host lines'
joins, and the clone's clock arrives ahead of the registers' by its own insertion, which leaves the enable less
of the cycle. The detailed route (below) was started on this database.

Detailed routing (stopped)
--------------------------

``make route`` (``flow/detail_route.tcl`` unchanged, 14 threads, seed 1, alone on the machine) took pin access
in 9 minutes and then converged far more slowly than run 10:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Run 10
     - 127,928
     - 42,091
     - 39,149
     - 6,551
     - 2,626
     - 1,388
   * - Run 11
     - 196,213
     - 97,404
     - 99,009
     - 44,460
     - 33,307
     - 27,889

Iterations 0 to 2 took about 20 minutes each, and the router's memory peaked at 46.1 GB of the machine's 47 in
iteration 1. After iteration 5 the violations lay on every layer from M2 to M7 (M3 6,327, M4 8,564, M2 4,608,
cut spacing on V3 and V4 2,466), most of them end-of-line keep-outs and shorts. Falling by a fifth an iteration,
the count would still have stood near a thousand at the bounded schedule's end (iteration 20), where run 10 left
6, so the stage was stopped in iteration 6, after 1 h 54 min. No routed database of run 11 exists; the log is not kept in the
repository.

Where the cells stand
~~~~~~~~~~~~~~~~~~~~~

``runs/trials/box_area.tcl`` on the saved databases gives the cell area in the front FIFO's capped box
(x 40 to 150 um, y 120 um to the top) and the two boxes beside it:

.. list-table::
   :header-rows: 1

   * - Box
     - Run 9, placement
     - Run 9, tree
     - Run 11, placement
     - Run 11, tree
     - Run 11, global routes
   * - Front FIFO
     - 59.8%
     - 77.0%
     - 64.7%
     - 84.5%
     - 86.7%
   * - East of it, x 150 to 178 um, y 126 to 166 um
     - 59.4%
     - 80.1%
     - 58.8%
     - 67.2%
     - 68.4%
   * - South of it, x 40 to 153 um, y 50 to 120 um
     - 64.6%
     - 69.3%
     - 69.7%
     - 75.5%
     - 76.3%

The front FIFO now has 116 entries (104 before the rate mend). The placer held the box at 64.7% where the cap of
85 asks for about 60% (0.85 of the 0.70 density), and the tree stage then added 1,908 um2. On the global routes
the box holds 12,393 registers (4,517 um2), 11,765 logic cells (1,739 um2), 3,660 gate clones (1,121 um2),
5,215 hold buffers (380 um2) and 1,340 tree buffers (242 um2). A front FIFO entry's gate drives one register
per bit column across the whole box, so the 32 um span of a clone's group leaves 3.4 registers to a clone
there. Run 7's box stood at 85.6% on its global routes, and its detailed route did not converge either
(``layout_run7.rst``). The walker write buffer's area south of the box (x 110 to 180 um, y 0 to 50 um) reached
83% on the global routes as well.

Run 12 (``layout_run12.rst``) starts again from global placement with the box capped at 78 and the clone span
raised to 40 um.

Not run on run 11: the ECO rounds and everything after them, ``make place-report``, and the router's violation
report (it is written only at the stage's end), so the violations were not mapped by place.
