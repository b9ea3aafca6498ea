Run 8: no clock tree below the gate clones, and a capped front FIFO
===================================================================

Run 7 routed globally without overflow, but its detailed routing did not converge: nearly all violations lay in
the box x 40-160 um, y 120-207 um, which held u_outq's front FIFO at 85.6% cell area and 22 pins/um2, with 4,204
clock buffers that the tree builder had hung below the gate clones (``layout_run7.rst``, section Next run). Run 8
takes the four changes planned there, as trials showed them to hold, on the same frozen RTL and outline.

Clock leaf layers
-----------------

The global router of this OpenROAD gives the clock layers (M4 to M7) only to clock nets that drive no register
(``isNonLeafClock``); a leaf net routes on the signal layers. Run 7's global routes show it (guides by layer, read
from ``5_1_grt.odb``)::

   leaf clock net guides by layer: M1 58354 M2 89689 M3 68643 M4 24660 M5 7045 M6 2081 M7 347
   nonleaf clock net guides by layer: M1 24358 M2 24443 M3 24367 M4 39845 M5 16710 M6 2079 M7 345

So the leaf nets already start on M2, and no change was made for that. What climbed to M4 in the front FIFO's box
were the nets between the builder's buffers below each clone: they go with the tree below.

Clock tree trials
-----------------

All trials ran the clock tree stage up to its tree database (before repair) on run 7's stitched database, and
``scripts/clock_report.tcl`` on the result. The bars are the specification's spread of 46 ps at FF and the clock
slew of 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock cells
     - Spread at FF (bar 46 ps)
     - Clock slew at TT (bar 60 ps)
     - Note
   * - Run 7: groups of 32 within 60 um, builder's trees below the clones
     - 3,339 clones, 1,403 top-tree buffers, about 12,500 below the clones
     - 32.8 ps, pass
     - 25.3 ps worst at FF, none over 60 ps
     - detailed routing did not converge
   * - Builder's cells below each clone and group buffer removed after the tree, groups of 32 within 60 um
     - 12,504 of 14,316 tree cells removed
     - 53.8 ps, fail: SRAM mean 308.5 ps against gated registers 290.3 ps
     - 85.2 ps, 3,706 pins over 60 ps
     - ``repair_design`` then crashed (signal 11 in ``findFlatDbNet``): the timer kept stale pins
   * - The same removal, groups of 16 within 40 um
     - 6,167 clones, 21,367 cells removed
     - 61.4 ps, fail: SRAM mean 319.2 ps, a level of the builder's tree still below each SRAM buffer
     - 66.5 ps, 2 pins over 60 ps
     -
   * - The same removal, groups of 12 within 32 um
     - 7,496 clones, 25,273 cells removed
     - (not run)
     - 66.5 ps, 2 pins over 60 ps, the same pins
     -
   * - Sinks taken off the clones, group buffers and SRAM buffers while the tree is built, groups of 16 within 32 um
     - 7,254 clones, 69 group and 13 SRAM buffers as the builder's 7,336 sinks; 2,960 top-tree buffers
     - 44.4 ps, pass: gated 292.2, ungated 295.5, SRAMs 304.0 ps (means)
     - 66.4 ps, 2 pins over 60 ps
     - before repair: setup -952.2 ps, hold -83.3 ps

Removing the builder's cells after the tree (``runs/trials/clock_leaves_trial.tcl``) took the front FIFO's box from
8,509 to 7,451 um2 of cells, but the register clock slews at SS rose from 18.8 ps mean (32.0 ps worst) to 61.6 ps
mean (123.4 ps worst), and the SRAM buffers kept the builder's level below them. The last trial
(``runs/trials/tree_trial.sh 16 32``, with the flow's ``flow/clock_leaves.tcl``) takes every leaf driver's sinks
off its net while ``clock_tree_synthesis`` runs and puts them back after it, so that the builder balances the
leaf drivers alone and creates nothing below them.

The two slow pins of the last three trials are one group of two registers of ``u_splitter.page_row``, at (70.2,
10.8) and (121.3, 96.4) um, 137 um apart: the grouping let groups of fewer than four registers skip the span test.
Only a single register skips it now. That change has not been run as a trial of its own; run 8's clock report
gives its figure.

Placement
---------

``flow/global_place.tcl`` caps the front FIFO's box (x 40-153 um, y 120 um to the core's top edge) at the band's
maximum density of 85 for global placement, as the floorplan caps the middle band; detailed placement deletes the
cap. Cell area in the box (``3_1_global.odb`` and ``3_place.odb``; the same netlist, since synthesis and the
floorplan repeated bit for bit):

.. list-table::
   :header-rows: 1

   * - Placement
     - Front box after global placement
     - After legalization
     - Box to its south (x 40-153, y 50-120 um)
     - Placement repair, final WNS (ideal clocks)
   * - Run 7
     - 67.5%
     - 68.1%
     - 64.9%
     - +0.009 ps
   * - Run 8, box capped
     - 58.9%
     - 59.4%
     - 64.8%
     - +0.051 ps

In run 7 the box went from 68.1% after placement to 83.9% with the tree (1,560 um2 of clock cells) and 88.0% at
global routing.

Runs
----

Two runs went on side by side from the stitched database with the new tree, 8 threads each: run 8a on run 7's
placement (``build/rge``), run 8b on the capped placement (branch ``run8-front-cap``). The one that routes
globally without overflow and with the better setup goes on to detailed routing.

Clock tree
----------

The tree stage cloned the 448 gates into 7,238 (8a) and 7,562 (8b), and the builder balanced 7,373 and 7,710 leaf
drivers with 2,972 and 3,070 buffers. ``scripts/clock_report.tcl`` on each tree before repair (``4_2_tree.odb``),
and the cell area in the front FIFO's box:

.. list-table::
   :header-rows: 1

   * - Run
     - Trim (two passes)
     - Spread at FF (bar 46 ps)
     - Worst clock slew at TT (bar 60 ps)
     - Front box
     - Before repair
   * - 7
     - 348 buffers
     - 32.8 ps
     - (25.3 ps at FF)
     - 83.9%, 1,560 um2 of clock cells
     - setup -646.1 ps
   * - 8a
     - 707 + 229 buffers, target 495.2 ps at SS
     - 47.0 ps, fail: the latest pin ``u_reassembly.entry[944]`` (329.6 ps), in the residue cache's keep-out
     - 43.1 ps
     - 80.8%, 1,260 um2
     - setup -942.8 ps, hold -86.7 ps
   * - 8b
     - 825 + 298 buffers, target 493.7 ps at SS
     - 38.5 ps, pass (gated 291.9, ungated 295.6, SRAMs 302.6 ps, means)
     - 43.5 ps
     - 72.0%, 1,241 um2
     - setup -1,089.7 ps, hold -73.9 ps

Setup before repair is set by the clone enables, which now load each enable net with about twice as many gates.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Stage time (8 threads)
     - Setup at SS after repair
     - Hold at FF after repair
     - Slew repair
   * - 7
     - 4,720 s
     - -8.0 ps, TNS -21.9 ps
     - +1.55 ps, 9,100 hold buffers
     -
   * - 8a
     - 5,286 s
     - -24.0 ps, TNS -1,752 ps (294 endpoints at the end of repair, the worst ``u_credit.u_out_gate`` clone enables)
     - +2.94 ps, 9,512 hold buffers
     - 1,349 buffers on 241 nets
   * - 8b
     - 4,822 s
     - -57.3 ps, TNS -23,656 ps (1,595 endpoints)
     - +3.64 ps, 9,230 hold buffers
     - 1,434 buffers on 229 nets

Setup is worse than run 7's in both runs and much worse in 8b. The worst path of 8b (``4_2_cts.odb``, placement
estimate) runs from ``u_outq.read_count[1]``, clocked at 526.9 ps through its trim buffer and its own gate clone, to
the enable of ``u_outq.g_spare[3].u_gate.u_cell_4``, clocked at 412.7 ps by a leaf of the builder's tree: the
clone's enable setup is 53.2 ps, and the enable net reaches its clones through three BUFx12f repair buffers
(166 ps from the AO21 that drives it). With groups of 16 each enable net carries about twice as many clones as in
run 7. Among the 3,000 worst paths, 539 failing endpoints are clone enables and 920 are register inputs (the
walker's ``pick_group``, ``pick_slot`` and ``context_in``, the credit counters, ``outq_room``).

Global routing
--------------

Both runs took ``flow/global_route.tcl`` unchanged from run 7 (M2 0.30, M3 0.20, M4 0.05 held back, M5 to M7
none; the double-spacing rule on trunk nets of 40 um or more). Run 8a's first pass left overflow, and it was
stopped in the router's third extra iteration once 8b had routed. Run 8b routed without overflow in its first pass
(4 minutes of routing after pin access)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1073983        599696           55.84%             0 /  0 /  0
   M3             1903015       1097712           57.68%             0 /  0 /  0
   M4             1762380        842279           47.79%             0 /  0 /  0
   M5             2029969        580433           28.59%             0 /  0 /  0
   M6             1558912        316207           20.28%             0 /  0 /  0
   M7             1571445        158579           10.09%             0 /  0 /  0
   Total          9899704       3594906           36.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2534310 um

On the global routes before repair setup read -106.4 ps and hold -12.0 ps.
After ``repair_design`` (89 buffers on 57 nets) and setup repair (3,924 s for the whole stage, ending in
RSZ-0062 with one endpoint left at its 5 ps margin), run 8b read on the global routes::

   worst slack max -2.97
   worst slack min -12.03
   tns max -9.62
   tns min -68.93

Seven endpoints fail setup, ``outq_room`` (-2.97 ps) and six credit counters (down to -1.63 ps). Hold is not
repaired in this stage. 39 pins exceed the slew limit of 320 ps at SS, the worst (380 ps) on the scan enable tree
into ``u_outq.front``. With no overflow and setup within 3 ps, run 8b went on to detailed routing.

Detailed routing
----------------

``make route`` on run 8b's global routes, at 14 threads alone on the machine. Pin access took about 10 minutes,
iterations 0 to 2 about 20 minutes each at up to 42.6 GB, and iterations 3 to 9 took 10.7, 5.9, 4.6, 4.9, 4.3, 5.6 and 6.0 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 7
     - Run 8b
   * - 0
     - 258,648
     - 125,622
   * - 1
     - 193,919
     - 42,783
   * - 2
     - 201,746
     - 40,724
   * - 3
     - not run (stopped)
     - 9,310
   * - 4
     - not run
     - 6,088
   * - 5
     - not run
     - 4,562
   * - 6
     - not run
     - 3,943
   * - 7
     - not run
     - 3,501
   * - 8
     - not run
     - 3,211
   * - 9
     - not run
     - 2,959

After iteration 1 the violations lie on M2 to M5 and their vias (end-of-line keep-out 18,093, metal spacing 8,225,
shorts 7,546, cut spacing 3,285)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1855      0   1156      0    225      0     49      0
   EOL                  0   1101      0   1152      0   1335      0    342      0     67      0      6
   Metal Spacing      943    624      0   4895      0   1146      0    323      0    284      0     10
   Short                0   1460    149   2314     69   2403     59    573     19    483      2     15
   eolKeepOut           0   5001      0   3715      0   7138      0   1816      0    402      0     21

The router was still converging, more slowly from iteration 5 on (about 10% an iteration), when it was stopped in
iteration 10 with the landing of this record, so no ``5_2_route.odb`` existed after that session.

Second detailed routing
-----------------------

The next session ran ``make route`` again on the saved ``5_1_grt.odb`` (stamps unchanged, so only the detailed
routing stage ran), with the same script, 14 threads and seed. It repeated run 8b's counts exactly (125,622 after
iteration 0) and went on past iteration 9:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0 to 9
     - as in the table above
     - 19.7, 19.0, 16.2, 9.7, 4.9, 3.6, 3.8, 3.8, 4.4, 5.0
   * - 10
     - 2,176
     - 7.9
   * - 11
     - 1,795
     - 10.4
   * - 12
     - 1,408
     - 9.7
   * - 13
     - 1,210
     - 8.6
   * - 14
     - 1,090
     - 15.7
   * - 15
     - 1,038
     - 13.7

From iteration 14 the router gained 5% an iteration at about 15 minutes each, and its iterations used about three
of the 14 threads (39 minutes of processor time in 13.7 minutes for iteration 15), so the remaining violations
sat in a few regions that the workers took one after another. After iteration 15 they lay on these layers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0     22      0     17      0     66      0     10      0
   EOL                  0      5      0     16      0     22      0      8      0     10      0      1
   Metal Spacing       24      5      0     57      0     15      0     12      0    145      0      1
   Recheck              0      2      0      9      0      2      0      0      0      0      0      0
   Short                0     20      2     37      1     37      2     23      2    153      1      2
   eolKeepOut           0     24      0     49      0    120      0     45      0     67      0      3

M6 held 375 of the 1,038 (145 spacing, 153 shorts, 67 end-of-line keep-out), against 483 shorts and 284 spacing
violations on M6 after iteration 1: the M6 violations fell more slowly than the rest. The router writes no
database and no violation report until its last iteration, so the run could not have saved its wires before the
session's landing; it was stopped in iteration 16 after three hours.

The stage was then split so that a session always ends with a saved database (``flow/detail_route.tcl``,
``flow/route_end.tcl``): detailed routing stops after iteration 12 and writes ``5_2_route.odb`` and its
violation report, and a new stage ``route_end`` reads that database and runs the router again to its end. A
trial on the platform's gcd example (``runs/trials/route_continue_trial.sh``, on a gcd database built by the
stock flow in a scratch folder) checked that the router goes on from saved wires: one iteration left 3
violations, the second router found 19 on the saved wires (it checks them afresh), kept every routed net through
its first three iterations and ended with none in its fourth. The first part was started again at once from
``5_1_grt.odb`` and is recorded below.

Detailed routing stage to iteration 12
--------------------------------------

``make route`` with ``flow/detail_route.tcl`` of commit 27c4a20 on the saved ``5_1_grt.odb`` (stamps of the
earlier stages unchanged). It ran iterations 0 to 12, with the same counts as
before (125,622 after iteration 0, 1,795 after iteration 11) and 1,408 after iteration 12, and wrote
``5_2_route.odb`` and its violation report. ``-droute_end_iter 12`` stops after iteration 12, the thirteenth,
while the script's comment speaks of twelve iterations; the comment was left as it is, since any change to the
script runs the stage again::

   elapsed 7494.40 s, peak 43379756 kB

``runs/trials/drc_summary.py`` on ``5_2_route_drc.rpt`` gives 465 end-of-line keep-out, 363 shorts, 322 metal
spacing, 151 cut spacing, 91 end-of-line spacing and 16 cut shorts; by layer M6 488, M4 266, M3 200, M5 131, M2
116. In 20 um bins (rows from the north, columns from x = 0)::

    200     0     0     0     0     0     0     0     3     0     0
    180     0     0     1     0     0     2     0    54    59     0
    160     0     0     0     1     0     1     0    71    59     0
    140     0     0     0     0     0     0     0     3   619     0
    120     1     0     0     0     0     1     0     2     7     0
    100     0     0     0     0     0     0     0     0     0     0
     80     0     0     0     0     0     0     0     0     0     0
     60     0     0     0     0     0     0     0     0     0     0
     40     0     0     0     0     0     0     0     0     1     0
     20     0    82    36     0     0     0     0     0     0    13
      0   178   165    49     0     0     0     0     0     0     0

The violations sit in three places, and the macro boxes from ``2_1_floorplan.odb`` place them:

* South-west corner, x 0 to 60 um, y 0 to 40 um: 510, of them 364 on M6. This is the row of four state RAMs
  (``fakeregfile_128x64`` at x 7.2 to 55.7 um, y 2.2 to 35.8 um), over which the grid's hot-spot repair puts
  M5 to M7 straps five times denser (M6 at a 1.08 um pitch). Of the M6 violations there, 131 are shorts between
  signal nets and 149 are spacing or shorts against VDD or VSS straps: signal wires crossing the register files
  on M6 between the dense straps.
* Around the descriptor RAMs (``fakeregfile_128x64`` at x 153.5 to 175.2 um, y 173.8 to 207.4 um), x 140 to
  180 um, y 160 to 200 um: 243, of them 106 on M6, of the same kind.
* One bin south of them, x 160 to 180 um, y 140 to 160 um: 619 on M2 to M5 and their vias (end-of-line keep-out
  on M4 139, on M3 66, on M5 48, M3 spacing 48), nearly all in about 10 by 8 um at x 164 to 174 um, y 142 to
  150 um, on nets of ``u_outq`` (``bank_in``) and repair buffers. That is a local pin and cell density hot spot
  next to the front FIFO's box, which the placement cap (x 40 to 153 um) does not reach.

These are the causes for the next changes if the router's later iterations (``route_end``) do not clear them:
the dense straps over the register files leave M6 channels that signals cannot use cleanly, and the cell density
east of the capped box. ``route_end`` was started at once on ``5_2_route.odb``. After pin access (about 8 minutes) and
the guides it stopped in its iteration 0, after 764 s, on the trap that the closing help gives for an ECO's
detailed route::

   [ERROR DRT-1231] Pin u_outq.front\[4994\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_splitter.page_data\[205\]$_DFF_P_/SE does not have access point
   Error: route_end.tcl, 10 DRT-1231

Both are scan pins of flops, on nets that the saved wires already reach. ``flow/route_retry.tcl`` now serves
``route_end`` and the ECO's detailed route alike: it reads the pins from the stage's log, removes the wires of
their nets and runs the router again, at most three times. Its second start reached the same stop after 726 s and then
failed in the retry itself (``DRT-1231 names a pin of no instance``), since it had taken the backslashes out of
the names and the database keeps them escaped (``findInst {u_outq.front\[4994\]$_DFF_P_}`` finds the flop on
``2_1_floorplan.odb``, the plain name does not). The retry now looks the name up as the log gives it; it has not
yet run the router a second time.

Later iterations on the saved wires
-----------------------------------

``make route`` ran the stage ``route_end`` alone on the machine (14 threads, scripts of ed60df2: it ends after
its iteration 10). The retry of ``flow/route_retry.tcl`` worked: the router stopped twice on DRT-1231, and each
time the wires of the nets named were removed and the router began again in the same session::

   retry 1: wires of _041611_ removed for pin u_outq.front\[4994\]$_DFF_P_/SI
   retry 1: wires of scan_en_tree_0_1236 removed for pin u_splitter.page_data\[205\]$_DFF_P_/SE
   [ERROR DRT-1231] Pin u_outq.front\[9665\]$_DFF_P_/SI does not have access point
   retry 2: wires of _046091_ removed for pin u_outq.front\[9665\]$_DFF_P_/SI

Each new start repeats pin access (about 8 minutes), and the session kept part of each earlier start's memory
(12.8 GB before the second start's guides, 26.6 GB before the third's, against 6.4 GB at the first). The third
start ran all eleven iterations; the stage took 4,275 s with a peak of 42.7 GB and wrote
``5_2_route_end.odb``. Violations after iterations 0 to 10:

   2,654, 2,635, 2,635, 2,556, 2,523, 2,511, 2,507, 2,498, 2,487, 2,482, 2,372

On the saved wires the router found 2,654 violations after its iteration 0, against the 1,408 that the stage
before it reported when it wrote them, as the gcd trial had shown on a small scale (3 reported, 19 read
back). Its schedule begins again at iteration 0, with the small clip and the low costs of a first pass, so
its iterations took 1.5 to 4.5 minutes and gained 0 to 4% each. The later iterations on saved wires therefore
do not replace the uninterrupted router's iterations 13 on (1,210, 1,090, 1,038 after iterations 13 to 15 of
the second run). ``runs/trials/drc_summary.py`` on ``5_2_route_end_drc.rpt``:

.. list-table::
   :header-rows: 1

   * - Area
     - Violations
     - Of them
   * - x 160 to 180 um, y 140 to 160 um (east of the front FIFO's capped box)
     - 1,060
     - M2 to M5 and their vias
   * - South-west state RAMs (x 0 to 64 um, y 0 to 44 um)
     - 918
     - 284 shorts and 258 spacing on M6, 116 V5 cut spacing; all over ``u_reassembly.u_state_ram_0``
       (x 4 to 16 um) and ``u_splitter.u_state_ram_2`` (x 32 to 44 um), y 8 to 24 um
   * - Around the descriptor RAMs (x 140 to 180 um, y 160 to 200 um)
     - 337
     - 160 on M6 (67 shorts, 67 spacing), 53 on M4, 42 on M2, 30 on M3
   * - Elsewhere
     - 57
     - scattered, none above 13 in a 20 um bin

Causes, read from the databases:

* Cell density east of the capped box. The cells of ``3_place.odb`` fill 67% of x 150 to 178 um, y 126 to 166 um
  (1,120 um2), and the clock tree stage took it to 87% (``4_2_cts.odb``): 126.5 um2 of gate clones, 32.1 of
  hold buffers, 42.8 of repair buffers, 14.1 of trim buffers (``runs/trials/area_added.tcl``). Bins of 4 um
  reach 98 to 105% along x 162 to 174 um on ``5_1_grt.odb``, and in the 10 x 8 um spot at x 164 to 174 um,
  y 142 to 150 um stand 115 cells of ``u_outq.front`` (117 SDFHx1 in all) and 47 ICGx4 clones of
  ``u_outq.g_front`` (``runs/trials/area_map.tcl``). The cap of global placement kept the front
  FIFO's box at 59% and sent the rest of the FIFO to the box's east edge, where nothing capped it.
* M6 over the register files. Every pin of ``fakeregfile_128x64`` lies on its west edge on M4, and the macro
  blocks M1 to M4, so the wires to the pins of a state RAM cross its neighbour on M5 and M6. The hot-spot
  straps stand there on M6 0.288 um wide in pairs on a 1.08 um pitch (``flow/pdn.tcl``), leaving a 0.408 um
  gap between pairs: about six M6 tracks of 0.064 um that the global router counts, of which a wire with its
  spacing to both straps and the end-of-line keep-out uses about three.

Both causes need a new global route, and the first a new placement: run 9.

The routed extraction (``flow/route_extract.tcl``) wrote its log as ``logs/5_2_route.log``, the name of the
detailed routing stage's log, and so replaced run 8b's log of the stage to iteration 12; the figures of that
stage above were taken before. The extraction now writes ``5_2_extract.spef`` and its own log.

ECO on the routed wires
-----------------------

``flow/route_extract.tcl`` extracted ``5_2_route_end.odb`` (223 s) and ``flow/eco.tcl`` ran its repairs on that
SPEF, with the placement estimate for the nets that the repairs change. Its first start stopped in
``repair_design``::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 58 EST-0104

The fill cells were removed after the parasitics had been estimated, which left the estimator with invalid
parasitics. They now come out first. The second start repaired the design, legalized the new cells with every
unchanged cell locked, and routed the 2,700 touched nets globally, but left one overflow on M6 after 100
rounds and stopped on GRT-0116. The router sees the touched nets alone, not the wires of the other nets, and
the overflowing cells have no capacity left at all. The ECO's global route now allows the congestion left after
20 rounds and leaves it to the detailed router. The third start (scripts of c416003) ran in 1,194 s with a peak
of 10.0 GB and wrote ``5_3_eco_grt.odb``, with three overflows (capacity 0 at x 166.4 um, y 145.4 and 150.5 um in
the u_outq spot, and one at x 68.4 um, y 180.1 um).

.. list-table::
   :header-rows: 1

   * - Check (extracted wires, the flow's corners)
     - Before the ECO
     - After the repairs (changed nets on the placement estimate)
   * - Setup at SS
     - -50.77 ps (TNS -1,982.7 ps, 475 endpoints; worst ``u_desc_ram_0`` ``wdata_in[10]``, then ``reader_frame``
       and ``outq_room``)
     - +5.00 ps: 11 buffers inserted, 9 removed, 84 cells resized (72 of them to a faster threshold voltage)
   * - Hold at SS and FF
     - -7.13 and -17.85 ps (TNS -372.4 ps, 1,100 endpoints, scan inputs of ``u_outq.g_held``)
     - +5.00 ps with 1,120 hold buffers
   * - Slew (Liberty's 320 ps)
     - 77 nets, worst 550.5 ps at the SE pins of ``u_outq.g_front`` gate clones
     - 0, with 65 buffers and 9 cells resized
   * - Legalization
     - 
     - 188,485 cells locked, 1,287 placed, largest move 9.7 um

The slew misses come from the clock tree stage: each clone of a clock gate is joined to its gate's scan
enable net, so the nets that the scan stage built for 32 loads carry up to about 40 gate clones more. The ECO
repairs them, as the repair after global routing did not (39 left there).

The extraction also showed that 1,670 nets of the scan enable tree carried no parasitics. The scan stage named
each tree net as its buffer (``scan_en_tree_0_9``), and the SPEF reader took the net's nodes for pins of that
instance::

   [WARNING STA-1652] build/rge/5_2_route.spef line 574772, pin scan_en_tree_0_9:235 not found.

The scan stage now names the nets ``scan_en_net_*``. That change runs the layout again from the scan stage, so
it goes with run 9.

The ECO's detailed route (``flow/eco_route.tcl``, ending after iteration 8) ran alone once run 9 had routed
globally, to try the stage's script on this size. It read 22,293 violations after its iteration 0 and 4,854 after
iteration 1, then stopped on DRT-1231 at a D pin (``u_reassembly.g_store[0].stored[250]``), which the retry
passed. The second start read 27,154 after iteration 0 and ended at 5,898 after iteration 8. The stage took
4,307 s with a peak of 43.7 GB. On its extracted wires setup is -291.81 ps at SS (TNS -6,133 ps), all of the
worst endpoints at ``wdata_in`` of ``u_outq.u_desc_ram_0``, whose west-edge pins the rerouted nets reach among
the violations, and hold -0.04 ps at FF. An ECO route on a base that has not converged makes it worse, so
run 8b goes no further; the final stage was not run on it.

Open after run 8
----------------

* The router's later iterations on ``5_2_route.odb`` (``make route``, stage ``route_end``), then the ECO
  (``flow/eco.tcl`` and ``flow/eco_route.tcl``, never run on a layout of this RTL; unchanged cells are now locked
  while the repairs are legalized), the final database, the views, the IR maps and the whole sign-off run.
* If the later iterations stall: M6 over the register files with dense straps, and the cell density at x 164 to
  174 um, y 142 to 150 um (section Detailed routing stage to iteration 12).
* The tree does not correct late groups: in 8a the latest registers sat in the residue cache's keep-out, whose
  clones are fed from tree buffers outside it, and the spread missed its bar by 1.0 ps. 8b passed with 7.5 ps to
  spare.
* The clone enables were the worst endpoints after the tree's repair (-57.3 ps in 8b) and recovered on the global
  routes (-2.97 ps, no enable among the failing endpoints). Groups of 16 double each enable net's clones against
  run 7.
