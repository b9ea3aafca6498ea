Run 13: run 12's placement with the scan chains ordered by gate clone at the tree
===============================================================================

Run 12's detailed route did not converge (``layout_run12.rst``, section Detailed routing): 13,463 violations after
iteration 10, on every layer from M2 to M7. On its global routes 13,891 hold buffers stood in the core, 89% of
them on scan hops between two gate clones, and none on hops within a clone. Run 13 takes run 12's stitched
placement (``4_1_stitch.odb``, commit 3c70e68's netlist, which commit 2e82078's RTL gives as well) and runs the
tree stage again with one change: ``flow/scan_order.tcl`` orders each tile of a chain by gate clone, from the
latest mean arrival to the earliest, once the tree is built and trimmed and before its repair. The tree itself is
run 12's: the same 7,395 clones, 111 ungated groups and 928 trim buffers (671 and 257 in the two passes, sinks
481.6 to 532.4 ps at SS).

Clock tree
----------

The tree stage (3,110 s on three cores beside run 12's detailed route, 8 threads, peak 5.9 GB) reconnected
26,643 scan inputs in 349 tiles.

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - Run 12
     - Run 13
   * - Hold endpoints before the hold repair
     - 8,252
     - 3,529
   * - Hold buffers
     - 10,168 (741.2 um2)
     - 4,637 (338.0 um2)
   * - Hold buffers on a scan input or on another hold buffer
     -
     - 2,746 and 707
   * - Setup (TNS)
     - -19.92 ps (-1,472.76 ps)
     - -19.20 ps (-1,152.52 ps), worst at ``u_outq.g_front[27].u_gate`` clone enables
   * - Hold
     - +1.63 ps
     - +1.70 ps
   * - Standard cells in the core outside the macros
     - 72.0%
     - 71.2%
   * - Front FIFO box, east of it, south of it
     - 75.3%, 63.6%, 79.1%
     - 74.3%, 62.8%, 78.4%

The reorder took the hold buffers of the tree stage down by 5,531 (403 um2), but the cells that the stage adds
are still mostly the gate clones (2,263 um2), so the boxes fell by less than a point.

The chain check passes on ``4_2_cts.odb``: 16 chains of 3,501 or 3,502 flops from ``scan_in[i]`` to
``scan_out[i]``, every scan flop in one chain, and no chain ending on ``u_reset_sync.stage_1``.

Global routing
--------------

``make global-route`` on ``4_2_cts.odb`` (4,866 s, 8 threads, peak 10.3 GB, partly beside the trials below). The
global router ended without overflow after 6 extra rounds (run 12: 8), with the same demand as run 12: 41.25% of
the resources (M2 58.7%, M3 62.5%, M4 52.2%, M5 33.4%, M6 29.4%, M7 13.3%) and 2,848,240 um (run 12: 41.24%,
2,853,375 um). The hold buffers that the reorder saved were short scan hops, so the wire hardly changed.

.. list-table::
   :header-rows: 1

   * - On ``5_1_grt.odb``
     - Run 12
     - Run 13
   * - Global routes before repair, setup and hold
     - -199.97 ps, -11.68 ps
     - -196.58 ps, -8.62 ps
   * - Setup repair
     - -5.83 ps, 50 endpoints below the margin
     - -21.75 ps, 159 endpoints below the margin (1,274 cells resized, 951 by threshold voltage)
   * - Hold repair
     - 3,706 endpoints, 3,723 buffers
     - 2,712 endpoints, 2,712 buffers
   * - Saved, setup (TNS)
     - -20.08 ps (-242.22 ps)
     - -23.39 ps (-574.50 ps), the run table's gate clone enables
   * - Saved, hold
     - -0.33 ps
     - +0.61 ps
   * - Hold buffers in all
     - 13,891 (1,012.7 um2)
     - 7,349 (535.7 um2), 4,970 on a scan input and 970 on another hold buffer
   * - Standard cells in the core outside the macros
     - 73.0%
     - 72.1%
   * - Front FIFO box, east of it, south of it
     - 76.9%, 64.5%, 79.8%
     - 75.7%, 63.5%, 79.0%
   * - 10 um bins at 85% or more, at 90% or more
     - 55, 27
     - 46, 19

The setup repair on the global routes ended 16 ps worse than run 12's on nearly the same routes; its worst
endpoints are again gate clone enables of the run table, which the ECO's useful skew and threshold voltage swaps
take on the extracted wires. Run 13 has 6,542 fewer hold buffers than run 12 and nine fewer dense bins, but the
global router's demand is run 12's, and runs 11 and 12 failed in detailed routing with that demand on M2 to M4
(run 10, which converged, used 56.2%, 58.3% and 48.5% there). Detailed routing has not been started: it needs the
machine alone for about three hours, more than the session had left.

Layer adjustment trial
----------------------

Runs 11 and 12 left most of their detailed-route violations on M2 to M4, and their global routes carried 4.5%,
6.7% and 7.2% more demand there than run 10's, which converged, while M5 to M7 stood at 33%, 29% and 13%.
``runs/trials/grt_layers.tcl`` repeats the first global route of the stage on run 13's tree with other layer
adjustments (4 threads each, two at once, about 40 minutes with pin access). Demand in routing tracks, against the
flow's adjustments of M2 0.30, M3 0.20 and M4 0.05:

.. list-table::
   :header-rows: 1

   * - Adjustments
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Wire
     - Extra rounds, overflow
   * - Run 10 (RTL before the mend), 0.30, 0.20, 0.05
     - 588k
     - 1,109k
     - 855k
     - 597k
     - 326k
     - 160k
     - 2,568,451 um
     - 7, none
   * - Run 13, 0.30, 0.20, 0.05
     - 614k
     - 1,190k
     - 921k
     - 678k
     - 453k
     - 210k
     - 2,848,240 um
     - 6, none
   * - M3 0.27, M4 0.12
     - 616k
     - 1,112k
     - 863k
     - 743k
     - 507k
     - 243k
     - 2,865,005 um
     - 9, none
   * - M2 0.35, M3 0.32, M4 0.18
     - 573k
     - 1,054k
     - 858k
     - 797k
     - 549k
     - 278k
     - 2,886,258 um
     - 9, none

The last variant puts M2 to M4 at or below run 10's demand, for 1.3% more wire, and carries the rest on M5 to M7
(39%, 36% and 18% of their tracks), where no run has had trouble. ``flow/route_layers.tcl`` now holds those
adjustments, so the next ``make global-route`` on run 13's tree is run 14; run 13's own global routes and figures
above come from the flow of commit f449140. A first version of the trial kept M4 at 5% in the north band with a
region adjustment, and the router then reported M4 with more resources than the layer has (3,485,909 against
1,922,817 tracks), so that variant was stopped and its figures are not used.

Not run on run 13: detailed routing and everything after it, ``make place-report`` and ``make clock-report``
(the tree is run 12's, built from the same database with the same settings).
