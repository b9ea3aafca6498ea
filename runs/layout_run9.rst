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

Final database and picture
--------------------------

``make gds`` ran the final stage on ``5_3_eco.odb`` (501 s; its report reads the same -135.47 ps at SS and
TNS -1,912 ps) and streamed ``final.gds``. ``runs/route_run9.png`` shows that GDS with M1 to M7 drawn and M8 and
M9 left out (``scripts/gds_picture.py``): M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan; the M6 and
M7 straps of the grid stand out over the signal wires. Views, bumps, IR maps and sign-off were not run on it.

Own checks on this final netlist
--------------------------------

Two of the own checks ran on ``final.odb`` and ``final.v`` of this run, outside ``make signoff``:

* The chain check (``scripts/check_chains.tcl``) passed: 51,282 scan flops, each in one chain, lengths 3,205
  to 3,206 (0.03%), no chain ending on the reset synchronizer's first stage.
* The shift simulation (``tests/scan/run.sh``, Icarus Verilog) **failed**: it compiled in 20 s, and the
  simulation wrote no line before its 600 s limit ended it. It passed on earlier, smaller netlists; on this
  netlist of about 190,000 cells it needs a longer limit or a faster simulator, and it stays a miss until it
  runs to its end.
