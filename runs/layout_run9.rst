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

Clock tree
----------

The tree stage (3,123 s, 8 threads) cloned the 448 gates into 7,603 and grouped the 975 ungated registers in
143 groups. ``scripts/clock_report.tcl`` on the tree before repair (``4_2_tree.odb``):

.. list-table::
   :header-rows: 1

   * - Run
     - Spread at FF (bar 46 ps)
     - Worst clock slew at TT (bar 60 ps)
     - Class means at FF (gated, ungated, SRAMs)
     - After the tree's repair
   * - 8b
     - 38.5 ps
     - 43.5 ps
     - 291.9, 295.6, 302.6 ps
     - setup -57.3 ps, hold +3.64 ps, 9,230 hold buffers
   * - 9
     - 32.9 ps, pass
     - 43.2 ps, pass
     - 281.2, 285.1, 292.3 ps
     - setup -7.16 ps, hold +2.39 ps, 9,122 hold buffers

At SS the spread is 50.0 ps and 268 pins exceed 60 ps of slew (63.9 ps worst); the bars apply at FF and TT.

Cell area by box on ``4_2_cts.odb`` (``runs/trials/box_area.tcl``): the front FIFO's box 77.0% (run 8b 76.0%),
east of it 80.1% (89.7%), south of it 69.3% (69.4%). The tree still adds most where the front FIFO's registers
stand. In x 160 to 170 um, y 130 to 140 um, inside the capped box, placement left 60.6% and the tree stage added
17.5 points of gate clones and 14.5 of buffers (``runs/trials/area_added.tcl``): 57 clones of ``u_outq.g_front``
serve 124 front FIFO registers there. Each FIFO entry's gate drives registers spread over the whole box by bit,
so the 32 um span of a clone's group leaves few registers to a clone (6.6 on average over the block, against
16 allowed).

Global routing
--------------

The global routing stage (2,000 s, peak 9.1 GB) routed without overflow after its extra rounds, with 36.6% of
the resources (run 8b 36.3%). Usage by layer: M2 56.0%, M3 58.0%, M4 47.9%, M5 28.8%, M6 20.9%, M7 10.1%
(run 8b 55.8%, 57.7%, 47.8%, 28.6%, 20.3%, 10.1%), so holding back M6 over the register files moved little
traffic. Timing on the global routes after the stage's repairs, at the flow's corners:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF, before hold repair
     - Slew misses (Liberty's 320 ps)
   * - 8b
     - -2.97 ps (TNS -9.6 ps)
     - -12.03 ps (TNS -68.9 ps)
     - 39
   * - 9
     - +3.55 ps (``outq_room``)
     - -8.37 ps (TNS -39.2 ps)
     - 70, worst 380.3 ps at SE pins of ``u_outq.front`` registers

The slew misses are on nets of the scan enable tree that reach the front FIFO's registers and their gate
clones. They and hold are left for the ECO on the extracted wires, which repaired 77 such nets on run 8b.
Detailed routing of run 9 started the next session, alone on the machine.

``runs/grt_run9.png`` shows the block on its global routes (``scripts/layout_picture.tcl`` and
``scripts/layout_picture.py`` on ``5_1_grt.odb``): macros purple, registers green, buffers orange, logic blue.

Detailed routing
----------------

``make route`` on run 9's global routes (``flow/detail_route.tcl`` of commit 7adac7e, 14 threads, seed 1,
alone on the machine) ran all 21 iterations, 0 to 20, in 8,231 s with a peak of 43.5 GB, and wrote
``5_2_route.odb`` with 10 violations. Violations after each iteration and its minutes, against run 8b (whose
router was stopped in iteration 16):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 8b
     - Run 9
     - Minutes, run 9
   * - 0
     - 125,622
     - 122,213
     - 18.1
   * - 1
     - 42,783
     - 38,405
     - 18.2
   * - 2
     - 40,724
     - 35,176
     - 16.3
   * - 3
     - 9,310
     - 5,047
     - 10.6
   * - 4
     - 6,088
     - 2,093
     - 4.9
   * - 5
     - 4,562
     - 1,322
     - 3.2
   * - 6
     - 3,943
     - 962
     - 2.8
   * - 7
     - 3,501
     - 688
     - 2.6
   * - 8
     - 3,211
     - 606
     - 3.2
   * - 9
     - 2,959
     - 422
     - 3.7
   * - 10
     - 2,176
     - 222
     - 4.1
   * - 11
     - 1,795
     - 168
     - 4.6
   * - 12
     - 1,408
     - 136
     - 3.5
   * - 13
     - 1,210
     - 106
     - 5.2
   * - 14
     - 1,090
     - 69
     - 3.7
   * - 15
     - 1,038
     - 29
     - 5.0
   * - 16 to 20
     - not run
     - 24, 23, 23, 10, 10
     - 4.0, 5.5, 2.6, 3.2, 0.1

From iteration 3 on, run 9 held a quarter to a tenth of run 8b's violations. The ten left are on M3, all
between a signal wire and a VDD or VSS via stack of the grid (eight spacing, two shorts), at nine signal nets
in x 51 to 138 um, y 129 to 200 um, inside or beside the front FIFO's box. Wire length 2,128,378 um (M2
279,407, M3 654,878, M4 541,956, M5 345,849, M6 205,128, M7 101,157), 2,804,097 vias.

The ECO stage now takes those nets' wires away as well (``flow/eco.tcl``, from the stage's violation report),
so that its router routes them again from new guides rather than from wires that twenty iterations did not
mend. Its parse stops the stage on a missing report, a violation without its sources and a net that the
database does not hold; each of the three was seen to stop it on a doctored copy of run 9's report.

ECO on the extracted wires
--------------------------

``make eco`` extracted the routed database (``5_2_extract.spef``, 226 s) and ran ``flow/eco.tcl`` on it
(1,406 s, peak 10.1 GB). Timing read with the extracted parasitics at the flow's corners, and the repairs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After its repairs
   * - Setup at SS
     - -53.45 ps at ``u_walker.context_in[124]`` (485 endpoints, TNS -2,999 ps); the descriptor RAM's
       ``wdata_in`` -43.05 ps
     - +5.04 ps: 107 cells resized (82 by threshold voltage), 15 buffers added and 4 removed, 14 pin swaps,
       1 clone
   * - Hold
     - -28.87 ps at SS and -14.44 ps at FF, on scan inputs (``SI``) and SRAM write data (1,051 endpoints)
     - +5.00 ps with 1,071 hold buffers
   * - Slew (Liberty's 320 ps at SS)
     - 222 nets, worst 534 ps at ``SE`` pins of the front FIFO's gate clones (scan enable tree)
     - repaired with 305 buffers and 7 resized cells

Legalization moved only new and changed cells (188,224 locked). The ECO removed the wires of the 3,013 nets
that it touched or that the router had left with violations (1,621 of them had wires) and routed them
globally without overflow (90,002 um).

ECO route: the router's retry in one session
--------------------------------------------

The first ECO route ran ``flow/eco_route.tcl`` as committed in aac1581, whose retry for pins without access
(DRT-1231) called ``detailed_route`` again in the same session. It stopped twice, at the ``D`` pins of
``u_outq.front[6767]`` and ``u_outq.front[10869]`` (nets ``u_outq.bank_in[111]`` and ``net15257``, not touched
by the ECO), each after about 14 minutes of pin access and part of iteration 0; the retry removed those nets'
wires and called the router again. The third call ran its nine iterations: 54,066 violations after iteration
0, then 28,795, 27,244, 25,211, 25,067, 25,043 and 25,042 after iterations 6, 7 and 8, with no change in the
last three. Of the 23,684 violations that its report lists (it caps each kind at 10,000), 21,079 lie between
a wire that the ECO kept and a net that it routed again, 654 between two routed nets and 9 between two kept
wires (read from ``5_3_eco_grt.odb`` with the report's net names).

The cause is the router's retry in one session: the router's source (``TritonRoute::initDesign``) shows that
a second ``detailed_route`` in one session takes up its design from memory and only updates it from the
database, so the second and third calls began with the partial routes of the failed passes. The same
stage in fresh sessions (below) confirmed it: 29,035 violations after iteration 0 against 54,066, and none at
the end against 25,042. Run
8b's ECO route also retried once in its session and ended at 5,898 violations; that figure too may owe part
to the retry. The retry is now a new session each time (``flow/route_retry.tcl``, ``flow/flow.mk``): a session
that stops on DRT-1231 lists the pin's net and exits with code 3, and the next removes the wires of every
listed net before its single ``detailed_route``, for at most five sessions.

ECO route in fresh sessions
---------------------------

``make eco`` with the new retry (commit 57d4cc7) ran the ECO route on the same ``5_3_eco_grt.odb``. Attempt 1
(about 900 s) stopped on DRT-1231 at ``u_outq.front[6767]/D`` and listed ``u_outq.bank_in[111]``, attempt 2
(1,055 s) at ``u_outq.front[10869]/D`` and listed ``net15257``, the same pins as in the one-session run, and
attempt 3 (2,720 s, peak 42.7 GB) removed both nets' wires and routed: 29,035, 3,785, 2,220, 156, 29, 11 and 11
violations after iterations 0 to 6, and **0 after iteration 7**, where the router stopped. The log of attempt 1
is mixed with the end of the one-session run, which was still extracting when the new stage began (both wrote
``logs/5_3_eco.log``); its figures above are from the lines of the new session.

Timing of ``5_3_eco.odb`` on its extracted wires (``5_3_eco.spef``, the stage's own report at the flow's
corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the ECO's repairs (placement estimate for the changed nets)
     - After the ECO route (extracted)
   * - Setup at SS
     - +5.04 ps
     - **-135.47 ps** at ``u_outq.u_desc_ram_0`` ``wdata_in[10]`` (TNS -1,912 ps); the first ten endpoints are
       all that RAM's ``wdata_in``
   * - Hold at SS and FF
     - +5.00 ps
     - +17.02 ps at SS, +3.43 ps at FF
   * - Slew (320 ps at SS)
     - repaired
     - 1,776 pins, worst 643 ps at ``SE`` pins of ``u_outq.g_front`` gate clones

The worst setup path (``runs/trials/eco_paths.tcl`` on ``5_3_eco.odb`` and its SPEF at SS) runs from
``u_outq.g_front_out[0].head_select[95]`` through four buffers of the placement repair, whose nets carry 37.3
and 53.0 fF with 60 and 71 ps of wire delay, then the read mux of the front FIFO (an OAI22 and four OR4), and
then two hold buffers of the ECO (``hold37489``, ``hold31404``, 93 ps together) to the RAM pin. The ECO judged
its hold buffers on the placement estimate of the nets that it changed, and on those nets' routed wires the
setup side lost 140 ps. The worst slew is on ``net37958``: a ``BUFx24`` from the ECO's slew repair drives 83
``SE`` pins of gate clones with 99.7 fF, and the routed net adds 205 ps of wire delay. The clones' ``SE`` pins
joined the scan enable nets that the scan stage built for 32 loads, so these nets carry 80 and more.

This is the state at the end of the session. The causes for the next round:

* Setup at the descriptor RAMs' write data: the ECO's hold repair adds delay on paths whose setup it reads
  on the placement estimate. The next ECO round runs on ``5_3_eco.odb``'s extracted wires, where both sides
  are routed, and hold repair there must not take setup below its margin on routed wires.
* Slew on the scan enable nets: the gate clones' ``SE`` pins must be buffered in the tree stage, where the
  clones are made, rather than by the ECO's slew repair on nets of 80 loads.

Second ECO round
----------------

``flow/eco_round.tcl`` repairs the first round's routed database (``5_3_eco.odb``) on its own extracted wires
(``5_3_eco.spef``), and ``flow/eco_round_route.tcl`` routes what it changed, with the same retry as the first
round's route. Before its repairs the round reads the first round's figures (-135.47 ps, TNS -1,912 ps, hold
+3.43 ps at FF, 1,776 slew misses).

*Scan enable nets.* Every net that reaches a clock gate's ``SE`` pin and has more than 16 loads has its loads
split into groups of at most 16 within 40 um (width plus height), each behind a ``BUFx4`` at the group's centre
(``insert_buffer``, which keeps the estimate of both nets up to date), and the group buffers again until at most
16 hang on the net. Of 404 such nets 358 were split, with 1,524 buffers. The slew misses then fell from 1,776
to 42 pins, none on ``SE``: the rest lie on the front FIFO's ``head_select`` fan-out trees (up to 554 ps at
``place22144/A``), which the slew repair that follows mended with 9 buffers on 8 nets.

*Estimate and margin.* The nets that the repairs change are judged on the placement estimate. The estimate of
the whole design reads +7.28 ps where the extracted wires read -135.47 ps; on the worst path's nets the routed
wire carries 1.12 times the estimate's capacitance below 2 fF and 1.33 to 1.38 times above it, up to 2.4 times
(``net22065``, 48.8 fF against 20.3 fF) in the front FIFO (``runs/trials/eco2_paths.tcl``). A first attempt
raised the estimate's wire resistance and capacitance by 1.4. The setup repair then chased misses that the
extracted wires do not have and did not converge: after 1,500 iterations it stood at -72.3 ps with TNS
-5,544 ps on 755 endpoints, and it was stopped. The whole design on that estimate reads -161.14 ps and TNS
-180,611 ps, and with the capacitance alone raised -83.65 ps and -43,044 ps, against -1,912 ps extracted, so
the routed wires exceed the estimate on a few congested nets, not across the design. The round now keeps the
estimate as it is and gives setup repair, and the guard of the hold repair, 25 ps of margin (the first round
had 5 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round (extracted)
     - After its repairs (placement estimate for the changed nets)
   * - Setup at SS
     - -135.47 ps (-36.77 ps after the slew repair, on 1,370 endpoints within the margin)
     - +10.93 ps: 416 cells resized (376 by threshold voltage), 33 buffers, 39 pin swaps, 4 clones; the 25 ps
       margin was not reached (RSZ-0062)
   * - Hold
     - +17.02 ps at SS, +3.43 ps at FF
     - +5.01 ps with 57 hold buffers
   * - Slew
     - 1,776 pins
     - 42 after the split, then repaired

Legalization moved only new and changed cells (189,316 locked). The round removed the wires of the 3,188 nets
that it touched (1,561 of them had wires) and routed them globally with one overflow left on M2 after 20
rounds (144,571 um, 1,449 s and 10.1 GB for the stage).

Second ECO round's route
~~~~~~~~~~~~~~~~~~~~~~~~

The route took four sessions. Three stopped on a pin without access (DRT-1231), each on a net that the round
had left alone and whose wires it kept: ``u_outq.front[6767]/D`` (net ``u_outq.bank_in[111]``, the same pin as
in the first round, after 998 s), ``u_outq.front[2386]/D`` (``net16890``, 1,084 s) and, in iteration 1 of the
third session, ``host_line_1[13]/SE`` (``scan_en_net_0_25``, 1,977 s). The fourth session (2,762 s, peak 43.6
GB) removed the three nets' wires and routed: 41,715, 3,992, 2,330, 93, 31, 23 and 23 violations after
iterations 0 to 6 and **0 after iteration 7**, 2,173,284 um of wire. The stage's retry allowed five sessions;
it now allows eight, and the list of such nets is cleared only when the round's global routes are written again,
so that a stage run again after a stop goes on from the nets already listed.

On its extracted wires (``5_4_eco2.spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the round's repairs (estimate)
     - After its route (extracted)
   * - Setup at SS
     - +10.93 ps
     - **-149.08 ps** at ``u_desc_ram_0`` ``wdata_in[10]``, TNS -8,865 ps; the front FIFO's gate clones
       ``g_front[7]``, ``[32]`` and ``[60]`` at ``ENA`` down to -130.07 ps
   * - Hold
     - +5.01 ps at FF
     - -4.08 ps at SS, -16.59 ps at FF (TNS -42.4 ps), at ``SI`` of ``head_select`` registers
   * - Slew
     - repaired
     - 46 pins, worst 526 ps at ``ENA`` of ``g_front[60]``'s clones; none on ``SE``

The scan enable split did what it was for: no ``SE`` pin is over the limit. The timing did not converge. On the
worst path (``runs/trials/eco2_paths.tcl`` with ``PATHS_STAGE=5_4_eco2``) the slew repair's new
``load_slew40830`` (``BUFx16f``) sits between ``place22065`` and ``place22061``, but ``place22068``,
``place22061`` and ``place22060`` are still ``BUFx2`` and ``BUFx3`` with 39.6, 21.0 and 34.0 fF, 185 ps of it
at ``place22061`` behind its long input wire, and the two hold buffers of the first round (94 ps) are still
there. The round judged those nets on the estimate after it changed their cells; on the routed wires they carry
about twice that. The gate clones' ``ENA`` paths end on nets from the first round's slew repair
(``wire27629``, 461 ps at its input behind a 71.8 fF net), which the second round's route laid out longer.

Each round so far changed some thousand nets in the front FIFO and judged them on the estimate, and the router
laid them out longer in that congested region, so each round's estimate fell short there. The third round
(``flow/eco_sizing.tcl``) repairs setup by sizing and threshold voltage alone, which keep every net's pins, and
reads the extracted parasitics again after each of two passes, so that each pass sees the routed wires of the
nets that it changed. A threshold voltage swap keeps its cell's wires (the kit's L, R and SL abstracts differ
only in their implant layers, compared over all 212 cells), so only cells that grow or move lose theirs. Slew
repair and then hold repair, with a 25 ps setup guard, come last, and their new nets alone take the estimate.

Third ECO round: sizing on the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_sizing.tcl`` on ``5_4_eco2.odb`` and its SPEF. Its first session stopped with a crash in the
global router's callback (``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``) at the first threshold
voltage swap, 496 s in: the script had cleared the router's routes without querying it once afterwards, which
the first round's script does for the same reason. With that query the stage ran. Setup at SS on the extracted
wires, read again after each pass:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - TNS
     - Cells changed
   * - Before (second round's route)
     - -149.08 ps
     - -8,865 ps
     -
   * - Sizing pass 1: -77.80 ps on the estimate of the nets it changed
     - -128.51 ps
     - -4,592 ps
     - 218 (72 larger, 146 by threshold voltage)
   * - Sizing pass 2
     - -132.31 ps
     - -4,463 ps
     - 69 (17 larger, 52 by threshold voltage)

Even sizing alone read 50 ps better on the estimate than on the wires it left in place, and the second pass
gained nothing at the worst endpoint. The paths that remain (the descriptor RAM's write data, the front FIFO's
gate clone enables) are limited by the RC of long nets in the front FIFO, up to 222 ps on one net, which no
sizing removes.

The stage then stopped in its slew repair (1,412 s, peak 15.6 GB)::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16660/Y' and net 'net16660' at
   grid (73815, 53295): found route to 1 pins, expected 2

The swaps marked their cells' nets dirty for the global router, whose routes rebuilt from the wires miss pins
(the reason why the rounds clear them), and the slew repair took those nets from the global routes. The slew
repair now comes before the sizing passes, as in the other rounds, where it ran on untouched nets. The stage
ran again in that order: the slew repair put 3 buffers on 9 nets, and the passes read -130.70 ps (TNS
-5,014 ps, 93 cells: 28 larger, 65 by threshold voltage) and -134.41 ps (TNS -4,247 ps, 88 cells: 30 larger,
58 by threshold voltage) on the extracted wires. Hold repair then added 45 buffers (+5.00 ps at FF, setup
unchanged at -134.41 ps), and the round touched only 192 nets (144 with wires), which the global router took
without overflow; the stage took 1,635 s and 15.6 GB and saved ``5_5_eco3_grt.odb``. Sizing on the extracted
wires gains little at the worst endpoints, so routing this round is expected to end near -134 ps.
The round is not in the chain to the final database (``make eco3`` runs it alone), and its route was not run.

First round's final database and picture
----------------------------------------

``make gds`` ran the final stage on ``5_3_eco.odb`` (501 s; its report reads the same -135.47 ps at SS and
TNS -1,912 ps) and streamed ``final.gds``. ``runs/route_run9.png`` shows that GDS with M1 to M7 drawn and M8 and
M9 left out (``scripts/gds_picture.py``): M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan; the M6 and
M7 straps of the grid stand out over the signal wires. Views, bumps, IR maps and sign-off were not run on it.

Own checks on the first round's final netlist
--------------------------------------------

Two of the own checks ran on ``final.odb`` and ``final.v`` of the first round, outside ``make signoff``:

* The chain check (``scripts/check_chains.tcl``) passed: 51,282 scan flops, each in one chain, lengths 3,205
  to 3,206 (0.03%), no chain ending on the reset synchronizer's first stage.
* The shift simulation (``tests/scan/run.sh``, Icarus Verilog) **failed**: it compiled in 20 s, and the
  simulation wrote no line before its 600 s limit ended it. It passed on earlier, smaller netlists; on this
  netlist of about 190,000 cells it needs a longer limit or a faster simulator, and it stays a miss until it
  runs to its end.
  The same netlist then passed with ``SCAN_TIME_LIMIT=9000``: compile 22 s, simulation 1,235 s, 3.1 GB, 16
  chains shifted with 3,462 cycles. ``make own-checks`` now gives the check 3,600 s.

Final database of the second round
----------------------------------

``make gds`` ran the final stage on ``5_4_eco2.odb`` (494 s) and streamed ``final.gds``; ``runs/route_run9.png``
now shows that GDS (M1 to M7, as before). ``make views`` wrote the abstract, netlist, SPEF and the three timing
models from it and their check passed, ``make bumps`` wrote the committed bump files again (6 x 4 bumps, 144 feed
points on each rail).

``signoff run signoff/rge.toml --only layout,decks,timing -j 4`` on it (out folder ``build/signoff/run9_eco2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, power, drc, lvs, corners, parasitics
     - pass; DRC ran on 135 of the die's 672 windows, LVS traced the metal to the cells' pins (the kit has no
       LVS deck), and the power and drop rest on the SRAM figures that Liberty and the configuration give
   * - antenna
     - N/A, the kit has no antenna rules
   * - slack
     - setup -149.08 ps at SS (291 of 112,259 endpoints, -8,865 ps); hold -4.08 ps at SS, -11.57 ps at TT and
       -16.59 ps at FF on two to four scan inputs of ``head_select`` registers, in both modes
   * - electrical
     - 46 pins over the slew limit at SS, 29 at TT and FF, worst 526 ps at ``u_outq.g_front[60]`` clone ``ENA``
   * - ir
     - VSS 3.32% (23.2 mV at ``clkmacro_7``, x 5.6 um, y 34.6 um) against 2.4%; VDD within it
The run had not ended when this record was landed: its clocks, routing, macros, sdc, constrained and exceptions
checks had not reported after 100 minutes, while its constraint audit of the shift mode at SS ran alone on one
thread for over 30 minutes. Those checks are not judged on this database.
The function and logic groups, the rtl check among them, were not run on this database.

Own checks on it, each run alone by its script outside ``make own-checks`` (which reads the power of a whole
sign-off run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - chains
     - pass, 16 chains of 3,205 or 3,206 flops
   * - targets
     - fail on ``utilization_floorplan`` (59.81% at the floorplan against 56% +/- 0.5, the listed miss); final
       utilization 73.53%, clock gating 98.10% of 51,282 flops, SLVT 4.85% of 191,352 cells, M8 and M9 carry only
       the supply straps
   * - port clocks at SS and FF
     - pass; at SS the worst interface is ``scan_`` with 38.5 ps of skew (limit 47.2 ps)
   * - scan shift
     - pass, simulation 1,268 s
   * - four-state reset
     - pass
   * - IR by rail at 1.25 times the virus' power (220.3 mW, 133.9 mW in the macros)
     - VDD 1.81% passes; **VSS 3.57% fails** (limit 3.0%) at ``clkmacro_7`` in the south-west corner
   * - the same on the base grid (``scripts/ir_base_grid.tcl``, without the hot-spot straps over the register
       files)
     - VDD 3.42% at ``u_outq.u_desc_ram_1``, VSS 4.81% at ``u_reassembly.u_state_ram_1``
   * - view read-back
     - fails on the earliest clock-to-output alone, +33.64 ps at SS (``runs/views_readback.rst``)

The maps of both grids are drawn on one colour scale, 0 to 34 mV, with the bumps outlined
(``runs/ir_before_vdd.png``, ``runs/ir_before_vss.png``, ``runs/ir_after_vdd.png``, ``runs/ir_after_vss.png``,
``scripts/ir_map.py --top``, which stops when the scale lies below the worst drop, as it did with ``--top 10``
on the VSS map). The straps over the register files halve the VDD drop and take 9 mV off VSS; the VSS hot spot
that remains is the south-west corner, where the state RAMs and their clock buffers stand between bumps.

