Run 7: the fixed RTL in the fixed outline
=========================================

``make stitch`` and ``make cts`` on the RTL of commit b2776e1 (the fixes of the descriptor density, the staging
drain and the bad-buffer limit, merged at c8e934c), with the balanced clock tree of ``runs/cts_balanced.rst``
and the flow scripts of commit 226ad3c. The outline is the one fixed at the freeze, 313.200 by 209.520 um.

Synthesis and floorplan
-----------------------

Synthesis gave 151,401 logic cells, 51,282 flops and 448 clock gates, 5,547 cells and 7,712 flops more than the
frozen RTL, most of them in the descriptor front FIFO of 104 entries (Specification, section Size). The floorplan
check read the start utilization as listed::

   utilization at floorplan 0.5943 (0.56 +/- 0.005)
   LISTED floorplan_utilization: utilization of cells, taps and macros over the core is 0.5943, not 0.56
   floorplan check: passed, with listed misses: floorplan_utilization

The outline was not moved. Every macro and channel passed, and the scan enable tree took 1,670 buffers.

Placement
---------

Global placement took 2,500 s at 8 threads, beside the clock tree trials. After repair and legalization the
placement report gave::

   cells 173243 (buffers 13151, taps 8236, scan flops 51282, clock gates 448)
   cell area 30403.4 um2, macro area 11724.2 um2, utilization 66.5%
   setup wns -5.2 ps
   setup tns -267.2 ps

The worst paths run from ``host_line_valid[0]`` in the splitter to the entries of the new descriptor front FIFO,
20 cells deep, with ideal clocks.

Scan stitching
--------------

The balanced tree's trial repair on run 6 put 11,090 of its 12,451 hold buffers on scan inputs. A chain hop has
no logic, so it needs hold delay once the two registers' clocks differ by more than about 17 ps at FF, and the
chains were stitched by location across the branches of different clock gates. Stitching now takes one gate's
registers after another within tiles of four bands. On this placement, with the same chains and lengths:

.. list-table::
   :header-rows: 1

   * - Stitching
     - Hops between different gate branches
     - Chain wire, estimated as Manhattan distance
   * - By location (first run of this placement)
     - 41,949 of 51,266
     - 86 mm
   * - Gate after gate in tiles of two bands (trial)
     - 16,378
     - 207 mm
   * - Gate after gate in tiles of four bands (flow)
     - 11,454
     - 261 mm
   * - Gate after gate in tiles of eight bands (trial)
     - 7,725
     - 324 mm

Four bands were taken as a middle between hold buffers and wire. The chain check passed, 3,205 or 3,206 flops a
chain. The effect on hold was not measured against the location stitching on this netlist: the first clock tree
run of this placement, on the location stitching, was stopped in its setup repair when the stitching changed.

Clock tree
----------

The tree stage cloned the 448 gates into 3,339, put the 975 ungated registers behind 69 group buffers and each
SRAM behind a buffer of its own, and trimmed the early groups with 348 buffers in two passes::

   trim pass 1: 287 buffers, target 517.6 ps, sinks 499.6 to 548.7 ps at SS
   trim pass 2: 61 buffers, target 517.6 ps, sinks 503.9 to 548.7 ps at SS

``scripts/clock_report.tcl`` on the tree before repair (``4_2_tree.odb``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Gated registers (mean, spread)
     - Ungated registers
     - SRAMs
     - All register and SRAM pins
   * - FF
     - 307.6, 29.9 ps
     - 309.0, 22.9 ps
     - 316.1, 25.6 ps
     - spread 32.8 ps, bar 46 ps, pass
   * - SS
     - 520.5, 37.1 ps
     - 522.8, 36.1 ps
     - 531.9, 36.9 ps
     - spread 44.3 ps

The worst clock slew was 25.3 ps at FF, with no pin over 60 ps. Before repair, hold at FF failed on 3,735
endpoints (worst -36.4 ps): 126 SRAM inputs, 3,149 scan inputs and 460 other register inputs. Setup at SS read
-646.1 ps before ``repair_design``, set by the clock gate enables, into which the reset is ORed.

Setup repair then worked down to the staging room register. On the first stitching it stalled at -36.4 ps on
``outq_room`` after 1,500 iterations; on the second it read::

   1700+ |  36 |  907 |  62 |  0 |  74 | +0.0% | -17.168 | -270.5 | -496.7 | 793 | outq_room$_SDFF_PP0_/D

``outq_room`` sums the staging, run table and front FIFO counts against their reserves in one cycle, and the
front FIFO's count now moves by up to four a cycle. Setup repair ended at -8.0 ps (TNS -21.9 ps, 46 endpoints,
the worst still ``outq_room``)::

   final |  36 | 1446 |  62 |  0 |  74 | +0.0% |  -8.023 |  -21.4 |  -19.1 |  46 | outq_room$_SDFF_PP0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 7391 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9100 hold buffers.
   worst slack max -8.02
   worst slack min 1.55

Hold repair then closed every endpoint at SS and FF to the flow's 5 ps margin on the placement estimate, with
9,100 buffers, against 14,250 in run 6 and 12,451 in the balanced tree's trial on run 6. The stage took 4,720 s
at 8 threads (peak 5.8 GB). The buffers by what they drive:

.. list-table::
   :header-rows: 1

   * - Hold buffers drive
     - Buffers
   * - Scan inputs (SI)
     - 6,373
   * - Further hold buffers (chains of two or more)
     - 1,365
   * - Loads of several kinds
     - 1,012
   * - Register data and enable inputs
     - 336
   * - SRAM inputs
     - 14

Scan hops still take most of them. The stitching keeps one RTL gate's registers together, but the tree stage
then splits each gate into clones of at most 32 registers, and a hop between clones or gates whose branches part
high in the tree also pays the 5% early and late derates on the part of the clock path that they do not share.
Stitching by the clone groups themselves, in the tree stage after cloning, is the next change.

The worst hold endpoint of the repair was for a long time ``config_beat[193]``, an ``rx_`` input register whose
clock arrives 36 ps after the port budget's reference at FF, so the input needs 33 ps of delay with 484 ps of
setup slack::

   269.0  269.0   clock network delay (propagated)
     0.0  269.0 v input external delay
    11.6  285.1 v input24292/Y (BUFx2_ASAP7_75t_L)
   305.3  305.3   clock network delay (propagated)
   -32.7   slack (VIOLATED)

Global routing
--------------

The first ``make global-route`` (session 5) was started on the tree stage's database. After pin access it
reported the derated resources below and went into the router's extra iterations to remove overflow; 35 minutes
later it had reached iteration 20 of 100, and it was ended there, unfinished::

   M2         Horizontal    1640030       1080648          34.11%
   M3         Vertical      2502655       1903015          23.96%
   M4         Horizontal    1922817       1597458          16.92%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 20/100

Trials on ``4_2_cts.odb``
~~~~~~~~~~~~~~~~~~~~~~~~~

To see where the overflow lay, the stage's routing settings were run outside the flow on a copy of the tree
stage's database (4 threads, no pin access step, ten extra rounds, ``-allow_congestion``), in five variants.
The generators are copies of ``flow/global_route.tcl`` with the settings below, in ``runs/trials``
(``grt_trial_ab.tcl``, ``grt_trial_c.tcl``, ``grt_trial_de.tcl``), and the figures are from their logs:

.. list-table::
   :header-rows: 1

   * - Trial
     - Lowest clock layer
     - Trunk rule (double spacing M5 to M7)
     - Held back M4 / M5 to M7
     - Result
   * - a
     - M4
     - 6,921 nets (every clock net that drives only clock buffers)
     - 12% / 12%
     - the router dropped the rule on 130 nets and began again twice; ended while still in its rounds
   * - b
     - M2
     - 6,921 nets
     - 12% / 12%
     - began again twice after dropping the rule on one net; ended while still in its rounds
   * - c
     - M4
     - none
     - 12% / 12%
     - 646 overflow after ten rounds (M6 382, M4 179, M2 57); 43.5% of the resources used, 2,671 mm of wire
   * - d
     - M4
     - 44 nets (those of the 6,921 whose cells span 40 um or more)
     - 5% / 5%
     - 115 overflow (M6 70, M4 29)
   * - e
     - M4
     - 44 nets
     - 5% / 0%
     - no overflow; 37.1% used (M2 53.4%, M3 56.2%, M4 46.9%, M5 30.4%, M6 22.8%, M7 14.3%), 2,582 mm of wire

Trial c's congestion report put 561 of its 646 overflows between x 140 and 180 um and y 140 and 207 um, in
20 um bins::

   y\x   120  140  160
   200     0   85   14
   180     8  231   22
   160    13   97    0
   140    22   23    0

That is the west edge of ``u_desc_ram_0`` and the channel to ``u_desc_ram_1`` (both face their pins west).
The macros block M1 to M4, so the horizontal traffic between the west logic, where ``u_outq``'s front FIFO
(most of the 7,712 flops that run 7 added) sits, and the RAMs and ports to the east crosses the north band on
M6 alone. Run 6, without those flops, had used 31.6% of the resources at 12%. ``flow/global_route.tcl`` now
takes trial e's settings; the trunk rule's 40 um threshold is a judgement (the stems of the gate clones span
a few um), not a measured optimum.

Global routing in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make global-route`` with those settings (commit 127037d, 8 threads, 5,704 s, 9.7 GB) routed without
overflow after pin access (16 minutes) and the router's rounds (9 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1080648        581410           53.80%             0 /  0 /  0
   M3             1903015       1066764           56.06%             0 /  0 /  0
   M4             1762380        826412           46.89%             0 /  0 /  0
   M5             2029969        621023           30.59%             0 /  0 /  0
   M6             1558912        356372           22.86%             0 /  0 /  0
   M7             1571445        226247           14.40%             0 /  0 /  0
   Total          9906369       3678228           37.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2590232 um

On the global routes setup read -99.1 ps and hold -18.0 ps. ``repair_design`` mended 199 slew misses with
366 buffers; ``repair_timing -setup`` started at -53.7 ps on 1,893 endpoints, worked 61 minutes and ended with
RSZ-0062 (unable to repair all), after 74 buffers, 519 resizes (376 of them Vt swaps), 77 pin swaps and 11
clones. After its legalization and incremental routes::

   worst slack max -41.52
   worst slack min -17.69
   tns max -1161.11
   tns min -141.77

Every one of the 30 worst setup endpoints is the enable of a gate clone in ``u_outq``'s front FIFO
(``g_front[80].u_gate.u_cell_1/ENA``, then ``g_run[*]``). The worst path starts at ``front_count[0]``, runs
through 23 cells of the room and write-slot logic and a 120 ps wire buffer to the gate, and the gate is clocked
158 ps before the counter (373.3 ps against 531.4 ps of clock network delay at SS), as every gate is that
stands ahead of its own branch of the tree. The worst hold endpoint is the scan input of
``u_outq.g_held[0].stored[59]`` (-17.7 ps at FF, from ``desc_tdata[48]``, a scan neighbour), then SRAM write
data of ``u_stage_ram_3`` (-10.7 ps). 384 pins exceed the slew limit of 320 ps at SS, the worst
(506 ps) on the ten loads of ``net21472``, driven by the placement buffer ``place21472`` (BUFx2); no slew repair
ran after the setup repair.

Detailed routing started from this database with setup 41.5 ps short, since the misses are one class
(clock-gate enables) and the ECO repairs on extracted wires, on which setup has read 20 to 45 ps better than
on the global routes of ASAP7 blocks.

Detailed routing
----------------

``make route`` (``flow/detail_route.tcl``, 14 threads) took the global routing database: fill, then pin access
in 9 minutes, then the router's iterations. Against run 5's second routing (55,375 violations after the first
iteration, 181 after the fourth, clean after the sixth) this one did not converge:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations
     - Memory (GB)
   * - 0
     - 22
     - 258,648
     - 39.7
   * - 1
     - 23
     - 193,919
     - 40.7 (peak 43.5)
   * - 2
     - 22
     - 201,746
     - 39.9

The count rose in the third iteration, and the run was stopped at the start of the fourth, after 82 minutes and
a peak of 44.6 GB of the machine's 47. No routed database of run 7 exists.

Where the violations lie
~~~~~~~~~~~~~~~~~~~~~~~~

``runs/trials/drt_iter0.tcl`` ran the same stage on the same database with ``-droute_end_iter 1`` (52 minutes,
peak 44.2 GB); it gave the same counts (258,648, then 193,919), so the router repeats exactly at 14 threads,
and wrote its violation report, which holds at most 10,000 of each kind. ``runs/trials/drc_summary.py`` read
54,442 violations from it::

   by kind: Lef58CutSpacingTable, Short, Metal Spacing, Lef58EolKeepOut, Lef58SpacingEndOfLine 10,000 each
            (the report's cap), Cut Short 2,766, Recheck 1,669, Corner Spacing 7
   by layer: M3 13,457, M4 11,810, M2 8,056, M5 5,361, V3 5,060, V4 4,749, M6 1,995, V2 1,272
   worst: Metal Spacing on M3 4,654, CutSpacingTable on V3 4,575 and on V4 4,126, EolKeepOut on M4 3,743

   by 20 um bin, x from 0 to 320 um, rows from the north
    200     0     4   269   201   278   336   169    19    22     1     0     0     0     0     0     0
    180     0   113  1840  1954  1375  2675  1973   305     9     6     0     3     0    10     0     0
    160     0     7  1727  3567  2133  1821  1800  2032    25     8     0    16     1    34     0     0
    140    26    38  1233  5659  3786  3843  3532  2771   246    32    48    23    26    35    35     5
    120    85    61    69   665   882  1345   770   340    36    20    21    13    21    22    10     4
    100   138    28    90    42    36    55    37    69    30     6    44    26    18    45    17    27
    ...    (every bin further south holds under 200)

Nearly all of them lie in one box, x 40 to 160 um and y 120 um to the north edge, the box of trial c's global
routing overflow. ``runs/trials/region_density.tcl`` counted the cells in it on the global routing database:

.. list-table::
   :header-rows: 1

   * - Box
     - Cell area (share of the box)
     - Pins per um2
     - Largest parts
   * - x 40-160, y 120-207 um
     - 8,940 um2 (85.6%)
     - 22.0
     - ``u_outq.front`` 12,324 cells (4,492 um2); 4,204 clock buffers of the front FIFO's gate clones
       (``clkbuf_0_*``, ``clkbuf_1_0__f_*``, ``clkbuf_1_1__f_*``, 980 um2); 1,414 gate clones; 18,064 other
       top-level cells (logic and repair buffers)
   * - x 160-311, y 120-207 um
     - 4,545 um2 (34.6% of a box that holds five macros)
     - 11.0
     - ``u_outq.g_run`` 4,939 cells
   * - y 2-120 um
     - 20,154 um2 (55.3%)
     - 18.0
     - ``u_walker.buffer_context``, ``u_reassembly.g_store``

The placer packed the front FIFO to its density of 0.70, and the stages after it added their cells there: the
tree builder put three buffers below each gate clone (about 32 registers within 60 um each), and with them
thousands of short clock nets that run on M4 and above, so that each of their pins climbs through V1 to V3 in
the densest part of the block, where the violations are on M3, M4, V3 and V4. Lowering the global router's
hold-back on M4 to M7 made this box route globally, but the detailed router cannot use what the global router
counted there.

Next run
~~~~~~~~

The changes that these figures justify, for the next run from placement (none has been tried yet):

* Clock tree: no buffers below a gate clone, which drives its own group of at most 32 registers within 60 um,
  so that the box loses about 4,200 buffers and their nets; the trim and balance then start from the clone
  gates as the leaves.
* Clock routing layers: the leaf nets from M2, and the trunk alone from M4, so that no sink pin needs a stack of
  vias to M4.
* Placement: a lower density for the front FIFO's cells than for the rest, so that the box keeps room for what
  the tree and the repairs add (the rest of the north band stands at 34.6%).
* Global routing again holds back 12% on M4 and above, and the next detailed routing starts only when that routes
  without overflow.
