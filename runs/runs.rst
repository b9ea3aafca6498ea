Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial netlist with three placeholder units
     - detailed placement failed (DPL-0036)
     - 21.4 at global placement
     - 0
     - not run
     - not run
     - not run
     - 9,495 cells at synthesis
     - place_partial_blockage.rst
   * - Full netlist, run 1
     - placement
     - -4.2
     - -32.9
     - not run
     - 0.84% of tiles (placer estimate)
     - not run
     - 16,759 cells at synthesis
     - place_first.rst
   * - Full netlist, run 2
     - placement, floorplan check failed
     - -3.9
     - -28.8
     - not run
     - not run
     - not run
     - 18,611 cells placed
     - place_first.rst
   * - Full netlist, run 3
     - placement
     - -24.4
     - -87.3
     - not run
     - 0.86% of tiles (placer estimate)
     - not run
     - 18,663 cells placed, 11,724 macros
     - place_first.rst
   * - Full netlist, run 4: stitched, clock tree as built
     - clock tree, stopped before repair
     - -189.7
     - -236,289
     - -159.8
     - not run
     - not run
     - 122,277 instances
     - cts_first.rst
   * - Full netlist, run 5: cloned clock gates
     - clock tree and repair
     - -39.5
     - -159.6
     - -58.3, 13,951 hold buffers
     - not run
     - not run
     - cell area +3.2% in hold repair
     - cts_first.rst
   * - Run 5 with SRAM clocks one level up (trial)
     - clock tree, estimate only
     - -160.2
     - not run
     - -189.2
     - not run
     - not run
     - as run 5
     - cts_first.rst
   * - Run 5, global routing
     - global routing
     - -155.8 before repair
     - not run
     - -53.9 before repair
     - 0 (usage 34.9%)
     - not run
     - 140,993 instances
     - route_first.rst
   * - Run 5, detailed routing
     - detailed routing, stopped in iteration 1
     - not measured
     - not measured
     - not measured
     - 0 at global routing
     - 75,420 after iteration 0, 42,209 at 70% of iteration 1
     - 154,105 fill cells
     - route_first.rst
   * - Run 5, second global and detailed routing (spacing-only clock rule, M2 and M3 held back more)
     - final database and GDS, no repair after the clock tree
     - -218.0 (extracted, SS)
     - -114,358
     - -44.1 at FF, -36.8 at SS
     - 0 (usage 37.1%)
     - 0 router violations, 0 sign-off DRC violations
     - 21,323 um2 of cells, 67.0% utilization
     - route_second.rst, signoff_first.rst
   * - Trial of the clock tree stage on run 5's stitched database, SRAM buffer at the pins
     - clock tree, repair stopped after hold repair
     - -49.2 (placement estimate, SS)
     - -1,931
     - -65.5 at FF after 12,766 hold buffers
     - not run
     - not run
     - not measured
     - cts_second.rst
   * - Run 6, frozen RTL (5d28c7d) in the fixed outline, scripts of commit 0eb16d7
     - global routing and its repair; detailed routing started
     - -25.4 after the clock tree, -149.2 on the global routes before repair, -29.6 during setup repair
     - -529 after the clock tree
     - -118.2 at FF after the clock tree and 14,250 hold buffers, -94.0 on the global routes before repair
     - 0 (usage 31.6%, 1,985,874 um of wire)
     - not reached
     - 23,390 um2 of cells at synthesis, 55.8% at the floorplan
     - layout_frozen.rst
   * - Clock tree trials on run 6's stitched database (tree only, scripts of 76fb8cf)
     - clock tree, before repair
     - -595.7 (SS, before repair_design)
     - -366,146
     - -59.1 at FF, 4,246 failing; spread 43.2 ps at FF
     - not run
     - not run
     - 357 trim, 68 group and 13 SRAM clock buffers
     - cts_balanced.rst
   * - Clock tree stage of 76fb8cf with repair, on run 6's stitched database
     - clock tree and its repair (3,017 s at 4 threads)
     - +1.7
     - 0
     - -37.7, TNS -7,605, after 12,451 hold buffers (11,090 on SI)
     - not run
     - not run
     - +2.2% area in hold repair
     - cts_balanced.rst
   * - Run 7, RTL b2776e1 in the fixed outline, stitched by location, scripts of 0b66472
     - clock tree, stopped in setup repair when the stitching changed
     - -5.2 at placement; -635.4 before and -36.4 during the tree's setup repair
     - -267 at placement
     - -52.9 before repair
     - not run
     - not run
     - 151,401 logic cells at synthesis, 59.43% at the floorplan, 66.5% placed
     - layout_run7.rst
   * - Run 7, gate-grouped stitching (scripts of 226ad3c)
     - clock tree and its repair (4,720 s at 8 threads)
     - -646.1 before repair, -8.0 after
     - -21.9 after repair
     - -36.4 at FF before repair, 3,735 failing (3,149 on SI); +1.55 after 9,100 hold buffers (6,373 on SI); spread 32.8 ps at FF
     - not run
     - not run
     - 348 trim, 69 group and 13 SRAM clock buffers
     - layout_run7.rst
   * - Run 7, global routing on the tree stage's database
     - global routing, ended in the router's overflow iterations (20 of 100)
     - not measured
     - not measured
     - not measured
     - not known, overflow iterations running
     - not reached
     - as the tree stage
     - layout_run7.rst
   * - Run 7, global routing with the trunk rule on 44 nets and less held back on M4 to M7 (127037d)
     - global routing and its repair (5,704 s at 8 threads)
     - -99.1 before repair, -41.5 after (gate-clone enables in u_outq)
     - -1,161.1 after repair
     - -17.7 at FF (no hold repair in this stage), TNS -141.8
     - 0 (37.1% used, 2,590 mm)
     - not reached
     - 74 buffers, 519 resizes, 11 clones in setup repair; 366 buffers in slew repair
     - layout_run7.rst
   * - Run 7, detailed routing of that database (14 threads)
     - detailed routing, stopped at its fourth iteration, not converging
     - not measured
     - not measured
     - not measured
     - 0 at global routing
     - 258,648, 193,919 and 201,746 after iterations 0 to 2, nearly all at x 40-160, y 120-207 um
     - peak 44.6 GB
     - layout_run7.rst
   * - Run 8a, run 7's placement, no tree below the gate clones (groups of 16 in 32 um), scripts of 61d8fd6
     - clock tree and its repair (5,286 s at 8 threads); global routing stopped in its overflow iterations
     - -942.8 before repair, -24.0 after
     - -1,752 after repair
     - +2.94 after 9,512 hold buffers; spread 47.0 ps at FF before repair (bar 46)
     - overflow after the first pass
     - not reached
     - front FIFO box 80.8% with the tree
     - layout_run8.rst
   * - Run 8b, front FIFO box capped in global placement, the same tree (b441df9)
     - clock tree and its repair (4,822 s at 8 threads)
     - -1,089.7 before repair, -57.3 after
     - -23,656 after repair
     - +3.64 after 9,230 hold buffers; spread 38.5 ps at FF and worst slew 43.5 ps at TT before repair
     - not run
     - not run
     - front FIFO box 59.4% placed, 72.0% with the tree
     - layout_run8.rst
   * - Run 8b, global routing and its repair
     - global routing (3,925 s at 8 threads)
     - -106.4 before repair, -2.97 after
     - -9.6 after repair
     - -12.03 at FF (no hold repair in this stage), TNS -68.9
     - 0 (36.3% used, 2,534 mm)
     - not reached
     - 70 buffers, 779 resizes, 14 clones in setup repair; 89 buffers in slew repair
     - layout_run8.rst
   * - Run 8b, detailed routing of that database (14 threads)
     - detailed routing, stopped while converging after iteration 9
     - not measured
     - not measured
     - not measured
     - 0 at global routing
     - 125,622, 42,783, 40,724, 9,310, 6,088, 4,562, 3,943, 3,501, 3,211, 2,959 after iterations 0 to 9
     - peak 42.6 GB
     - layout_run8.rst
   * - Run 8b, second detailed routing of that database (14 threads, d2e8945)
     - detailed routing, stopped in iteration 16 after three hours, gaining 5% an iteration
     - not measured
     - not measured
     - not measured
     - 0 at global routing
     - the same counts to iteration 9, then 2,176, 1,795, 1,408, 1,210, 1,090, 1,038 (375 on M6)
     - peak 42.4 GB; no database (the router writes none before its end)
     - layout_run8.rst
   * - Run 8b, detailed routing stage to iteration 12 (27c4a20)
     - detailed routing saved (``5_2_route.odb``)
     - not measured
     - not measured
     - not measured
     - 0 at global routing
     - 1,408 after iteration 12 (M6 488, south-west state RAMs 510, one 10 x 8 um spot of u_outq 619)
     - 7,494 s, peak 43.4 GB; the router's later iterations (``route_end``) stopped after 764 s on DRT-1231 at two scan pins; the retry's first start failed on the escaped names (fixed, not run again)
     - layout_run8.rst
   * - Run 8b, router's later iterations on the saved wires (stage ``route_end``, 14 threads, ed60df2)
     - detailed routing saved (``5_2_route_end.odb``), not converging
     - not measured
     - not measured
     - not measured
     - 0 at global routing
     - 2,654 read back after iteration 0, 2,372 after iteration 10 (x 160-180, y 140-160 um 1,060; south-west state RAMs 918, 542 of them on M6)
     - 4,275 s, peak 42.7 GB; DRT-1231 on three scan pins, passed by two retries
     - layout_run8.rst
   * - Run 8b, ECO on the extracted wires of ``5_2_route_end.odb`` (c416003)
     - ECO repairs and global route of the touched nets (``5_3_eco_grt.odb``)
     - -50.77 before, +5.00 after (changed nets on the placement estimate)
     - -1,982.7 before, 0 after
     - -17.85 at FF before, +5.00 after with 1,120 hold buffers
     - 3 left to the detailed router (two in the u_outq spot)
     - 77 slew misses before, 0 after
     - 1,287 cells placed, 188,485 locked
     - layout_run8.rst
   * - Run 8b, the ECO's detailed route (``5_3_eco.odb``, c416003)
     - ECO route to iteration 8, base not converged
     - -291.81 (``u_desc_ram_0`` ``wdata_in``)
     - -6,133
     - -0.04 at FF
     - not measured
     - 5,898 after iteration 8 (22,293 after iteration 0); one DRT-1231 passed by the retry
     - 4,307 s, peak 43.7 GB
     - layout_run8.rst
   * - Run 9, front FIFO's cap to x 180 um, M6 held back over the register files (8c41712 to 7adac7e)
     - global routing (``5_1_grt.odb``)
     - +3.55 after the stage's repairs; -7.16 after the tree's repair
     - 0
     - -8.37 at FF before hold repair (TNS -39.2); the tree: spread 32.9 ps at FF, slew 43.2 ps at TT
     - 0
     - not run; 70 slew misses on the scan enable tree
     - east of the front box 59.4% placed, 80.1% with the tree (8b 68.3%, 89.7%)
     - layout_run9.rst
   * - Run 9, detailed routing (7adac7e)
     - ``5_2_route.odb``, 21 iterations, 8,231 s, peak 43.5 GB
     - -53.45 extracted (485 endpoints)
     - -2,999
     - -28.87 at SS, -14.44 at FF (scan inputs, SRAM write data)
     - 0
     - 10 after iteration 20 (M3, signal wires against supply via stacks); 222 slew nets
     - not measured
     - layout_run9.rst
   * - Run 9, ECO and ECO route in one session (aac1581)
     - ``5_3_eco.odb`` not kept
     - +5.04 after the ECO's repairs (estimate)
     - 0
     - +5.00, 1,071 hold buffers
     - 0 (ECO global route)
     - 25,042 after iteration 8 (54,066 after iteration 0): the router's retry in one session
     - not measured
     - layout_run9.rst
   * - Run 9, ECO route in fresh sessions (57d4cc7)
     - ``5_3_eco.odb``, attempt 3 of 3, 2,720 s
     - -135.47 extracted (``u_desc_ram_0`` ``wdata_in``)
     - -1,912
     - +17.02 at SS, +3.43 at FF
     - 0
     - **0** after iteration 7; 1,776 slew misses (643 ps at gate clone ``SE`` pins)
     - not measured
     - layout_run9.rst
   * - Run 9, second ECO round on the extracted wires (aa71855)
     - ``5_4_eco2.odb``, route in 4 sessions (3 pins without access), 2,762 s for the last
     - +10.93 after the round's repairs (estimate); **-149.08** extracted after its route
     - -8,865
     - -4.08 at SS, -16.59 at FF (``SI`` of ``head_select``)
     - 1 on M2 (ECO global route)
     - 0 after iteration 7; 46 slew misses (526 ps at gate clone ``ENA``), none on ``SE``
     - not measured
     - layout_run9.rst
   * - Run 9, third ECO round, sizing alone (``flow/eco_sizing.tcl`` as landed with this row)
     - ``5_5_eco3_grt.odb`` (the first session stopped in its slew repair, RSZ-0074); not routed
     - -130.70 and -134.41 extracted after its two sizing passes
     - -4,247
     - +5.00 at FF after 45 hold buffers (estimate)
     - 0 (192 nets)
     - not run
     - not measured
     - layout_run9.rst
   * - Run 10, global routing on the calibrated estimate (capacitance x1.15), scan enable split and hold before the router (9bba7ac)
     - global routing (``5_1_grt.odb``), 5,286 s, peak 9.3 GB
     - -91.47 before repair; **-40.60** after it, at ``outq_room`` alone (20 cells deep); the next endpoint +0.36
     - -40.60
     - -6.10 before, +6.68 after 3,292 hold buffers
     - 0
     - not run; 67 slew misses on register ``SE`` pins (346 ps), none on gate clones
     - 1,578 scan enable buffers on 342 nets
     - layout_run10.rst
   * - Run 10, detailed routing (9bba7ac)
     - ``5_2_route.odb``, 21 iterations, 6,416 s, peak 43.7 GB
     - **-70.64** extracted at ``outq_room``; next -24.02 (``u_desc_ram_0`` ``wdata_in[7]``)
     - -134.32 (9 endpoints)
     - -3.50 at SS, -2.90 at FF (TNS -22.64)
     - 0
     - 6 after iteration 20 (2 on M2 at ``u_context_ram_0`` pins, 4 on M3 against supply vias)
     - run 9: -53.45 on 485 endpoints, hold -28.87
     - layout_run10.rst
   * - Run 10, ECO by sizing on the extracted wires and useful skew at ``outq_room`` (f0c37e3)
     - ``5_3_eco.odb``; the round 1,746 s, peak 15.7 GB; its route in 3 sessions (2 pins without access), 2,517 s and 43.1 GB for the last
     - -49.28 and -33.04 extracted after the sizing passes; +5.05 after 3 skew buffers and hold repair (estimate); **-50.73** extracted after the route (``u_desc_ram_0`` ``wdata_in``, ``g_front[30]`` clones' ``ENA``)
     - -325.47 (13 endpoints)
     - +5.02 at FF after 229 hold buffers (estimate); -1.78 at FF extracted
     - 0 (655 nets touched, 342 with wires)
     - 2 after iteration 8 (M3 against VSS via stacks, as before the round); no slew, capacitance or fanout miss
     - 81 slew buffers, 172 cells resized
     - layout_run10.rst
   * - Run 10b, ECO of run 10's detailed route by threshold voltage swaps only, rerouted nets judged on their global routes (16e1b7e)
     - ``5_3_eco.odb``; the round 2,904 s, peak 15.7 GB; its route in 3 sessions (the same 2 pins without access), 2,849 s and 43.6 GB for the last
     - -48.80 and -28.13 extracted after the swap passes; +3.23 after 2 skew buffers and hold repair (estimate), +3.85 judged on the global routes; **+4.88** extracted after the route (``u_outq.reader_frame[11]``)
     - 0
     - +5.02 at FF after 228 hold buffers (estimate); **-1.76 at FF** extracted at one endpoint (``head_select[75]/SI``)
     - 0 (609 nets touched, 298 with wires)
     - 4 after iteration 8 (2 M3 shorts of ``net43022`` to VDD, 2 M3 spacings to VSS as before); no slew, capacitance or fanout miss in the stage's report
     - 81 slew buffers, 2 skew buffers, 228 hold buffers, 151 threshold voltage swaps
     - layout_run10.rst
   * - Run 11, first placement of commit 821e4da (the rate mend)
     - placement repair
     - **-50.08** with ideal clocks at ``outq_room`` alone (``read_count`` through the line metadata select)
     - not read
     - not run
     - not run
     - not run
     - 163,803 logic cells at synthesis; utilization not read
     - layout_run11.rst
   * - Run 11, commit 3c70e68 (run count fix in ``outq_room``), the committed flow from synthesis
     - detailed routing stopped in iteration 6 (27,889 violations after iteration 5; run 10: 1,388)
     - +0.47 at placement (ideal clocks); -12.03 after the tree's repair; **-29.83** on the global routes after repair (``g_run[97]`` clone ``ENA``)
     - -256.83 after the tree; -2,811.24 on the global routes
     - +2.57 after the tree (10,495 hold buffers); -4.29 on the global routes
     - 0 after 12 extra rounds, 41.3% of resources, 2,859,203 um
     - 27,889 after iteration 5 (stopped)
     - 164,288 logic cells at synthesis; 63.31% at the floorplan; front FIFO box 84.5% after the tree
     - layout_run11.rst
   * - Run 12, commit 3c70e68's RTL, front FIFO box capped at 78, gate clones within 40 um
     - detailed routing stopped in iteration 11 (3 h 15 min)
     - +0.52 at placement (ideal clocks); -19.92 after the tree's repair; **-20.08** on the global routes after repair (``u_frame_gate`` clone ``ENA``)
     - -1,472.76 after the tree; -242.22 on the global routes
     - +1.63 after the tree (10,168 hold buffers); -0.33 on the global routes
     - 0 after 8 extra rounds, 41.24% of resources, 2,853,375 um
     - 13,463 after iteration 10 (stopped)
     - front FIFO box 60.7% at placement, 75.3% after the tree; 13,891 hold buffers on the global routes
     - layout_run12.rst
   * - Run 13, run 12's stitched placement, scan chains ordered by gate clone at the tree
     - global routing (``5_1_grt.odb``), 4,866 s; detailed routing not started
     - -19.20 after the tree's repair; **-23.39** on the global routes after repair (run table clone ``ENA``)
     - -1,152.52 after the tree; -574.50 on the global routes
     - +1.70 after the tree (4,637 hold buffers); +0.61 on the global routes (7,349 hold buffers in all, run 12: 13,891)
     - 0 after 6 extra rounds, 41.25% of resources, 2,848,240 um
     - not run
     - front FIFO box 74.3% after the tree; 75.7% on the global routes; 72.1% of the core outside the macros (run 12: 73.0%)
     - layout_run13.rst
   * - Run 14, run 13's tree, global routing layer adjustments M2 0.35, M3 0.32, M4 0.18 (8f09431), first attempt
     - global routing stopped with the workplace during its hold repair; the build was lost with the machine
     - -239.06 on the global routes before repair; **-20.44** after the setup repair (``g_run[35]`` clone ``ENA``)
     - StTNS -252.0, EnTNS -427.5 after the setup repair (192 endpoints)
     - -30.72 on the global routes before repair; hold repair not finished (2,841 endpoints)
     - 0 after 9 extra rounds, 2,886,258 um
     - not run
     - 147 slew buffers, 1,164 cells resized by the setup repair
     - layout_run14.rst
   * - Run 14, rebuild from synthesis on commit 7e09e88's flow (same netlist as commit 9d5f17a at the default size)
     - global routing (``5_1_grt.odb``), 7,994 s; detailed routing reached iteration 11 and was ended by the session's stop
     - -20.44 after the setup repair; **-29.91** on the global routes after the hold repair (``u_outq.run_head[2]``)
     - -1,119.43 on the global routes
     - +2.94 on the global routes (2,904 hold buffers, 7,541 in all)
     - 0 after 9 extra rounds, 44.95% of resources, 2,886,258 um
     - 3,123 router violations after iteration 10 (134,866 after iteration 0), still falling
     - 16 pins above the slew limit (worst 337.31 ps)
     - layout_run14.rst
   * - Run 14, second rebuild from synthesis on a new machine (commit a4c251f's flow, same netlist)
     - global routing (``5_1_grt.odb``), 10,805 s; detailed routing not started
     - -20.44 after the setup repair; **-29.91** on the global routes after the hold repair, as the first rebuild
     - -1,119.43 on the global routes
     - +2.94 on the global routes (2,904 hold buffers)
     - 0 after 9 extra rounds, 2,886,258 um
     - not run
     - placed and stitched databases byte-identical to the first rebuild's
     - layout_run14.rst
   * - Run 14, third rebuild from synthesis on a new, slower machine (commit a4c251f's flow, same netlist); tree database saved in ``runs/checkpoints/4_2_cts``
     - global routing (``5_1_grt.odb``, 12,673 s, peak 10.7 GB), saved in ``runs/checkpoints/5_1_grt``; tree stage 6,740 s; detailed routing not started
     - -20.44 after the setup repair; **-29.91** on the global routes after the hold repair, as the earlier rebuilds; from the rebuilt saved tree database: -17.19 after the setup repair
     - -1,119.43 on the global routes
     - +2.94 on the global routes (2,904 hold buffers)
     - 0 after 9 extra rounds, 2,886,258 um; from the rebuilt saved tree database: 0 after 10, 2,887,102 um
     - not run
     - placed, stitched and tree databases byte-identical to the second rebuild's
     - layout_run14.rst

Floorplan check on a narrowed channel
-------------------------------------

``make check-floorplan-narrowed`` moves staging RAM 1 8 um toward its neighbour and runs the floorplan, grid
and scan stages and the check on the result. The check failed, as it must::

   floorplan check: 1 failures
   the floorplan check failed on the narrowed channel, as it must

The first placements and the routability-driven trial are recorded in ``place_first.rst`` and
``place_routability.rst``, the clock trees in ``cts_first.rst`` and global and detailed routing in
``route_first.rst``. Runs 4 and 5 placed commit e4b7adc's RTL with the scripts of commit e0cfe47, and the figures
are the flow's own analysis at SS (setup) and FF (hold) with estimated parasitics.
