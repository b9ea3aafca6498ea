Run 14: run 13's tree routed with the layer adjustments of the trial
===================================================================

Run 14 is the global and detailed route of run 13's tree (``4_2_cts.odb``, the scan chains ordered by gate
clone) with the layer adjustments that the trial of ``layout_run13.rst`` (section Layer adjustment trial) found:
M2 0.35, M3 0.32 and M4 0.18 in ``flow/route_layers.tcl`` (commit 8f09431), where the flow had 0.30, 0.20 and
0.05. Nothing else changed: the netlist is commit 3c70e68's (commit 2e82078's RTL gives the same file), and the
placement and tree are runs 12 and 13's.

First attempt: global routing on run 13's tree
----------------------------------------------

``make route`` on run 13's ``4_2_cts.odb`` (8 threads). The figures below were read off the stage's log while it
ran. The workplace was stopped after 129 minutes, during the hold repair and before the stage wrote
``5_1_grt.odb``, and the machine that held the build was then replaced, so the log and the databases of runs 12,
13 and 14 are gone; the figures cannot be read again from a file until the rebuild below repeats the stage.

.. list-table::
   :header-rows: 1

   * - Global routes
     - Run 13 (flow adjustments)
     - Run 14, first attempt
   * - Extra rounds, overflow
     - 6, none
     - 9, none
   * - Wire
     - 2,848,240 um
     - 2,886,258 um, the trial's figure to the micron
   * - Global routing, pin access
     - not read
     - 6 min 55 s, 14 min 19 s
   * - Before repair, setup and hold
     - -196.58 ps, -8.62 ps
     - -239.06 ps, -30.72 ps
   * - Slew repair
     - not read
     - 147 buffers on 90 nets
   * - Setup repair
     - -21.75 ps, 159 endpoints below the margin (1,274 cells resized, 951 by threshold voltage)
     - -20.44 ps, 192 endpoints below the margin (the repair's two TNS columns, StTNS and EnTNS, -252.0 and
       -427.5 ps), worst at ``u_outq.g_run[35].u_gate.u_cell_1/ENA``; 1,164 cells resized (852 by threshold
       voltage), 135 buffers inserted and 5 removed, 7 cells cloned, 93 pin swaps
   * - Hold repair
     - 2,712 endpoints, 2,712 buffers
     - started on 2,841 endpoints; not finished when the workplace stopped

The moved layers cost more before repair than run 13's: -239 ps against -197 ps at SS and -30.7 ps against
-8.6 ps of hold. The wire is 1.3% longer, and more of it runs on M5 to M7, with a via stack at each end; which of
the two accounts for more of the difference was not read. The setup repair ended 1.3 ps better than run 13's,
with 33 more endpoints below the margin.

Rebuild from synthesis
----------------------

The new machine starts with an empty build, so ``make route`` runs every stage again from the committed files
(commit 7e09e88, 8 threads, detailed routing at 14). The stages are content-stamped and pinned to a thread count,
and an earlier clean checkout repeated the working build byte for byte through the tree stage
(``layout_run10.rst``), so the rebuild is meant to repeat runs 12, 13 and 14 exactly.

Synthesis gave the same netlist as runs 11 to 13 (``synth.v``, sha256 2b866952, 164,288 logic cells).

.. list-table::
   :header-rows: 1

   * - Stage
     - Rebuild
     - Runs 12 and 13
   * - Floorplan, grid, scan flops
     - 27 s, 186 s, 90 s
     -
   * - Global placement
     - 3,417 s, beside a clean checkout's CI on the other seven cores
     - 2,175 s (run 12)
   * - Placement repair, ideal clocks
     - +0.520 ps, worst at ``u_reassembly.s4_row[15]``
     - +0.52 ps (run 12)
   * - Detailed placement, stitching
     - 44 s, 53 s
     -

A clean checkout of commit 7e09e88 ran ``bash .ci/run`` beside the rebuild on seven other cores and passed.
Its ``3_place.odb`` and ``4_1_stitch.odb`` are the same files as the rebuild's (sha256 6a1216c0 and 00464927),
and its chain check passed with 16 chains of 3,501 or 3,502 flops.

The tree stage (4,568 s, 8 threads, peak 6.0 GB) repeated run 13's figures:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Rebuild
     - Run 13
   * - Ungated registers, trim buffers (two passes), sinks at SS
     - 1,032 in 111 groups; 671 and 257; 481.6 to 532.4 ps
     - the same
   * - Scan order by clone arrival
     - 349 tiles, 26,643 scan inputs reconnected
     - the same
   * - Hold endpoints before the hold repair, hold buffers
     - 3,529, 4,637
     - 3,529, 4,637
   * - After the tree's repair: setup (TNS), hold
     - -19.20 ps (-1,152.52 ps), +1.70 ps
     - -19.20 ps (-1,152.52 ps), +1.70 ps

At 16:51 UTC the rebuild began the global route stage of run 14 on this tree; it had not finished when this
record was written, and ``make route`` goes on from it to detailed routing.

Not run on run 14 yet: the rebuild's global route stage (running), detailed routing and everything after it.
