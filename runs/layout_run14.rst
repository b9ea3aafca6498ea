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

The rebuild's global route stage began at 16:51 UTC on 2026-12-28 and ended with that machine's session during
its hold repair; its log up to then repeated the first attempt's figures exactly. The tree database stayed in
the build folder, and the next session ran ``make route`` again from it (20:35 to 22:48 UTC, 7,994 s, peak
10.6 GB, 8 threads, beside a clean checkout's CI on seven other cores until about 22:40). That stage finished:

.. list-table::
   :header-rows: 1

   * - Global routes
     - Run 14 (rebuild, complete)
     - Run 13
   * - Extra rounds, overflow, wire
     - 9, none, 2,886,258 um (the first attempt's figures)
     - 6, none, 2,848,240 um
   * - Demand by layer, M2 to M7
     - 60.50%, 66.75%, 58.27%, 39.27%, 35.63%, 17.68%; 44.95% of all resources
     - 41.25% of all resources
   * - Before repair, setup and hold
     - -239.06 ps, -30.72 ps
     - -196.58 ps, -8.62 ps
   * - Slew repair
     - 147 buffers on 90 nets, 6 cells resized
     - not read
   * - Setup repair
     - -20.437 ps, 192 endpoints below the margin (StTNS -252.0 ps, EnTNS -427.5 ps), worst at
       ``u_outq.g_run[35].u_gate.u_cell_1/ENA``; as in the first attempt
     - -21.75 ps, 159 endpoints
   * - Hold repair (8 ps margin, 10 ps setup guard)
     - 2,841 endpoints, from -30.72 ps (TNS -386.1 ps); 2,904 buffers; +8.00 ps at its end, 0.4% more area
     - 2,712 endpoints, 2,712 buffers
   * - After both repairs: setup (TNS), hold
     - -29.91 ps (-1,119.43 ps) at ``u_outq.run_head[2]`` D, then ``run_head``, ``run_used`` and the four
       ``u_frame_gate`` clone enables; hold +2.94 ps
     - -23.39 ps (-575 ps), hold +0.61 ps
   * - Hold buffers in the core (tree stage and this stage)
     - 7,541
     - 7,349
   * - Slew at the end
     - 16 pins above the 320 ps limit, the worst 337.31 ps (-17.31 ps)
     - not read

The hold buffers took setup from -20.44 ps back to -29.91 ps: the worst paths after them end at the run table's
head and count registers and at the frame gate's clone enables, all in ``rge_outq``, where the setup repair had
left the run table's clone enables worst. The incremental route after the hold buffers wrote no congestion report
of its own, and its overflow was not read.

The same RTL, moved on to commit 9d5f17a (the run table and the descriptor front FIFO sized from their reserves
at 8 and 12), synthesizes at the default size to the same ``synth.v`` byte for byte (``make synth`` in a
separate build, compared with ``cmp``; sha256 2b866952), so this layout is the layout of that commit too.

Detailed routing (``flow/detail_route.tcl``, 14 threads) began at 22:48 UTC with the machine alone, after pin
access (14 min 49 s). The violations after each iteration, read off its log at 01:52 UTC:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 14 (elapsed)
     - Run 10 (converged)
     - Run 12 (stopped)
   * - 0
     - 134,866 (29 min 49 s)
     - 127,928
     - 180,115
   * - 1
     - 47,713 (31 min 23 s)
     - 42,091
     - 81,874
   * - 2
     - 48,570 (28 min 42 s)
     - 39,149
     -
   * - 3
     - 13,280 (17 min 01 s)
     - 6,551
     -
   * - 4
     - 8,582 (7 min 26 s)
     - 2,626
     -
   * - 5
     - 6,909 (4 min 47 s)
     - 1,388
     -
   * - 6 to 10
     - 5,783, 5,250, 4,632, 3,950, 3,123 (5 to 11 min each)
     - down to 6 at iteration 20
     - 13,463 at iteration 10

The peak was 45.2 GB. The count falls by 13% to 21% an iteration from iteration 5 on, more slowly than run 10's,
and in iteration 11 it stood at 2,993 half way through. The route was still running when the session had to
land, and a stop ends every run, so it ends there without writing ``5_2_route.odb``; which layers and cells hold
the remaining violations was not read. The global routes (``build/rge/5_1_grt.odb``) stay in the build folder,
and the next session on this machine starts ``make route`` again, which routes in detail from them (about
3.5 hours to iteration 11 at this rate, with the machine alone).

Second rebuild
--------------

The next session found a new machine with an empty build, so ``make global-route`` ran every stage again from
commit a4c251f (whose flow differs from commit 7e09e88's only in the detailed route's per-iteration violation
reports). The make was pinned to cores 0 to 7 at 8 threads; from 04:45 UTC a clean checkout's ``bash .ci/run``
ran beside it on cores 8 to 14 and passed in 4,608 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Second rebuild
     - First rebuild
   * - Synthesis
     - ``synth.v`` sha256 2b866952, 164,288 logic cells
     - the same file
   * - Floorplan, grid, scan flops
     - 36 s, 254 s, 82 s
     - 27 s, 186 s, 90 s
   * - Global placement
     - 2,973 s, alone
     - 3,417 s, beside CI
   * - Placement repair, detailed placement, stitching
     - 173 s, 50 s, 52 s; ``3_place.odb`` sha256 6a1216c0, ``4_1_stitch.odb`` 00464927
     - the same two files
   * - Tree stage
     - 4,900 s beside CI (peak 6.0 GB); 4,637 hold buffers on 3,529 endpoints; -19.20 ps (TNS -1,152.52 ps),
       hold +1.70 ps; ``4_2_cts.odb`` sha256 a3e08a2d
     - 4,568 s; the same figures (the database's hash was not recorded)
   * - Global route stage
     - 10,805 s (peak 10.6 GB; pin access about 38 minutes, beside CI until 06:02); no overflow after 9 extra
       rounds, 2,886,258 um; before repair -239.06 ps and -30.72 ps; 147 slew buffers; setup repair to
       -20.437 ps; 2,904 hold buffers on 2,841 endpoints; at the end -29.91 ps (TNS -1,119.43 ps), hold +2.94 ps
     - 7,994 s; the same figures

The global routes (``5_1_grt.odb``) were written at 08:59 UTC, too late for the detailed route (about five hours
to its iteration bound) to reach any iteration before this session had to land, so it was not started. No
layout picture of these global routes was made in this session.

Third rebuild and saved stages
------------------------------

The next session found a new machine with an empty build once more. The rebuild to the global routes takes
over five hours and the detailed route about five more, so no session can take the layout from an empty
build to its routed database. ``make checkpoint`` and ``make resume`` (``flow/checkpoint.tcl``,
``flow/resume.tcl``) now save a stage's database in ``runs/checkpoints/STAGE/`` as its DEF, its global routing
guides (every field of each guide, which the DEF does not carry) and the build's reports and logs, compressed,
and build it again from the kit's technology and cells. Each saved stage has a ``MANIFEST`` with the source
database's sha256. A later session goes on from the saved stage with ``make resume STAGE=...`` and, for
instance, ``make route -o build/rge/5_1_grt.odb``.

``make global-route`` ran every stage again from commit 73ed695 (the flow of commit a4c251f), pinned to cores 0
to 7 at 8 threads. From 01:13 to 02:51 UTC a clean checkout of commit d3a5cbd ran ``bash .ci/run`` beside it on
cores 8 to 14 and passed in 5,880 s. This machine's cores are slower: the tree stage, alone from 02:51, took 38%
longer than in the second rebuild.

.. list-table::
   :header-rows: 1

   * - Stage
     - Third rebuild
     - Second rebuild
   * - Synthesis
     - ``synth.v`` sha256 2b866952
     - the same file
   * - Floorplan, grid, scan flops
     - 38 s, 395 s, 164 s, beside CI
     - 36 s, 254 s, 82 s
   * - Global placement
     - 4,062 s, beside CI
     - 2,973 s
   * - Placement repair, detailed placement, stitching
     - 220 s, 65 s, 73 s; ``3_place.odb`` sha256 6a1216c0, ``4_1_stitch.odb`` 00464927
     - the same two files
   * - Tree stage
     - 6,740 s (peak 6.0 GB); 4,637 hold buffers on 3,529 endpoints, TNS -1,152.52 ps; ``4_2_cts.odb`` sha256
       a3e08a2d
     - 4,900 s; the same figures and the same file

The tree database is saved in ``runs/checkpoints/4_2_cts`` (2.9 MB). ``make resume`` built it again in 9 s in
a separate build, and a checkpoint of the rebuilt database gave the same DEF and guide files byte for byte.
Whether the detailed route itself could be split across sessions was tried on the platform's small example
design (``gcd``, routed in a scratch folder outside the repository, 2 threads): its full route read 63, 9, 8 and
0 violations after iterations 0 to 3. Saved after iteration 0 and routed again in a new session, the router
began its schedule again from iteration 0 on the saved wires (13, 13, 13, then 0). The router's single steps
(``detailed_route -single_step_dr`` and ``drt::step_dr``) in its mode that rips up only around violations
changed nothing on the saved wires: the router's own check found 11 violations before and after four such
steps, since a new session starts with no violation markers. So a detailed route is still run to its end in
one session, as the stage's script says.

The global route stage started from ``4_2_cts.odb`` at 04:27 UTC on cores 0 to 7, and at 04:34 UTC a second
copy of the stage started on cores 8 to 14 from the database that ``make resume`` built, so that the two logs
can be compared. They differ from the global route on:

.. list-table::
   :header-rows: 1

   * - Global route stage
     - From the tree stage's own database (third rebuild)
     - From the database that ``make resume`` built
   * - Extra rounds, overflow, wire
     - 9, none, 2,886,258 um (the second rebuild's figures)
     - 10, none, 2,887,102 um
   * - Before repair, setup and hold
     - -239.06 ps, -30.72 ps
     - -232.47 ps, -22.40 ps
   * - Slew repair
     - 147 buffers on 90 nets
     - 153 buffers on 92 nets
   * - Setup repair
     - -20.437 ps, 192 endpoints below the margin
     - -17.185 ps, 249 endpoints below the margin
   * - Hold repair
     - 2,841 endpoints
     - 2,847 endpoints; the copy was stopped at 07:10 UTC, early in its hold repair, to leave the machine
       to the stage on cores 0 to 7

So the rebuilt database is the same design as far as its DEF and guides say, byte for byte, but not the same
input to the tools: the global router, which routes from scratch, took other routes from it. What differs was
not found; the objects' order and identifiers inside the database, which a DEF does not carry, are the likely
cause. The clean rebuild, by contrast, has repeated the stages exactly on three machines. A stage that goes on
from a saved database therefore gives a result of its own, not the one that the build that saved it would have
given; whether ``make resume`` itself gives the same database each time was not checked beyond the one round
trip above. The record of each later stage says which database it started from.

The global route stage on cores 0 to 7 ended with ``5_1_grt.odb`` (12,673 s, peak 10.7 GB). Its log's closing reports read
worst setup slack -29.91 ps (TNS -1,119.43 ps) and worst hold slack +2.94 ps at the end of the stage. The database is
saved in ``runs/checkpoints/5_1_grt`` (12.4 MB; 210,549 instances, 204,162 nets, 2,838,801 guides on 203,983 nets); a checkpoint of the database that ``make resume`` rebuilt did not give the same DEF and guide files. These lines were
written by a script from the stage's log and the saved stage's manifest when the stage ended; the figures
agree with the log, and they are the second rebuild's figures to the hundredth of a picosecond (2,904 hold
buffers, 9 extra rounds, 2,886,258 um).

That round trip was not byte-identical, as the line above says. The DEF differs only in the entries for
``VDD`` and ``VSS`` among the ordinary nets, which the DEF reader folds into the special nets of the same
names. The guide file holds the same 2,838,801 guides in another net order. Reading the rebuilt database showed
that it lacked the two supply connection rules of ``flow/pdn.tcl``. The DEF does not carry them, and the
detailed route stage runs ``global_connect`` on the fill cells that it places, so those cells' supply pins
would have stayed open, and the stage's supply check would have failed after the route. ``flow/resume.tcl``
now sets the two rules again, connects, and stops if the rules are missing or a supply pin is open. With the
rules left out, it stopped as it should. The rebuilt tree database has both rules and no open supply pin.

