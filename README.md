# sadalbari-rge

The request gather engine (rge) of a 200 Gb/s file-storage SmartNIC takes SMB Direct data transfer messages from
the RDMA receive engine on a 256-bit stream, reassembles each connection's fragments into SMB2 messages, walks
their compound headers, and writes WRITE payload into posted 4 KiB host pages with one descriptor per page. It is
one flat ASAP7 block clocked at 943 ps (SS, 0.63 V, 100 C) with 13 SRAM macros. The chip has two instances, one
per network port.

![run 12, commit 3c70e68 after the clock tree (4_2_cts.odb): macros purple, registers green, buffers orange, other logic blue](runs/cts_run12.png)

## Status

- The block is **not signed off**, and **no layout of its current RTL has finished**.
- The RTL is frozen at commit 9d5f17a. At the default size its flow synthesis gives 164,288 logic cells
  (`synth.v` sha256 2b866952), and it passes its function checks.
- Its layout is run 14 (`runs/layout_run14.rst`, flow of commit a4c251f). It has reached the global routes,
  with no overflow, and reads -29.91 ps at SS (TNS -1,119 ps) with hold +2.94 ps on them. The detailed route of
  these global routes has not run to a database. The ECO rounds, the final stage, the views and sign-off have
  not run on this RTL.
- The build does not outlive a machine, and no session can take the layout from an empty build through its
  detailed route, so the layout goes on from saved stages (`runs/checkpoints/`, `make resume`). A stage
  that goes on from a rebuilt database gives a result of its own: the global routes from the rebuilt tree
  database differed from those of the tree stage's own database, so a clean build will not repeat such a
  layout. Run 14's tree
  database and its global routes are saved there (`4_2_cts`, `5_1_grt`).
- The last finished layout is run 10b (`runs/layout_run10.rst`), of commit 1cc5052, whose RTL (commit b2776e1)
  is from before the rate mend. Its sign-off missed hold at FF by 1.76 ps at one scan input, and its LVS failed
  on one short. The table's figures that name run 10b or an earlier run are of that RTL, not of this one.

Figures below come from commit 9d5f17a (function checks and `make residue`, in a clean checkout's `.ci/run`),
commit 3cc6f9d (`make admission` on the RTL of commit 2e82078, whose default netlist is that of 9d5f17a), run 14
(flow of commit a4c251f), run 12 (the clock tree report), run 10b (`runs/layout_run10.rst`, flow scripts of
commit 16e1b7e for its ECO, its route and the final stage) and run 9 (`runs/layout_run9.rst`), unless a row names
another source. The history of the runs is in `runs/runs.rst` and the run records.

## RTL freeze

The RTL is frozen at commit 9d5f17a. Later RTL changes need a reason from a report, a review or a failing test.
At the default size (`RESIDUE_ENTRIES` 4) it holds a `desc_` skid of 8 entries, a line FIFO of
`RESIDUE_ENTRIES` + 11 lines, a descriptor front FIFO of 4 x `RESIDUE_ENTRIES` + 100 entries with a room of 5,
a walker write buffer of 32 entries, a frame prefetch of 42 frames, a run table of `RUN_RESERVE` + 42 entries
(128, 136 and 144 at 4, 8 and 12; a table whose size is not a power of two wraps its indices at its size), and
`POST_RESERVE` of 2 x `RESIDUE_ENTRIES` + 78 (86 at the default; Interface and Integration). Commits 2e82078
and 3c70e68 synthesize at the default size to the same netlist as 9d5f17a.

The outline stays as it was fixed at the first freeze: **width 313.200 um, height 209.520 um, die_area_um2
65,621.7**, core 308.880 x 205.200 um (`scripts/outline.tcl`, Specification, Core size). The netlist fills
63.31% of that core at the start, outside the floorplan check's 56% +/- 0.5%, and the outline was not moved
(`floorplan_utilization` in `signoff/pending`).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 943 ps at SS, WNS >= 0 | run 14, on its global routes after the setup and hold repairs: -29.91 ps (TNS -1,119 ps) at `u_outq.run_head[2]`; not yet routed. Run 10b (RTL before the mend): +4.88 ps at SS on the extracted wires of its final database, and the sign-off slack check passed setup in both modes at SS, TT and FF | run 14, a4c251f; run 10b, 16e1b7e | open for this RTL |
| Hold, both modes, SS, TT and FF | closed | run 14, on its global routes: +2.94 ps with 7,541 hold buffers; not yet routed. Run 10b: -1.764 ps at FF in both modes at one scan input, +4.1 ps at TT, +12.6 ps at SS | run 14, a4c251f; run 10b, 16e1b7e | open |
| Clock tree | one latency within the specification's 46 ps at FF; slew at most 60 ps at TT | run 12's tree before repair: spread 35.2 ps at FF, worst slew 47.0 ps at TT; not read on a routed tree of this RTL | run 12, `scripts/clock_report.tcl` | met before repair |
| Receive throughput (`bench_rx_gbps`) | at least 268 Gb/s | 271.47 Gb/s | 3c70e68, bench | met |
| One beat a cycle with every output ready (Interface, Throughput) | no `rx_tready` or `buf_tready` low cycle | 0 cycles in each of `bad_buffer_rate`, `error_rate`, `descriptor_bursts`, `page_bursts`, `line_fifo_bursts`, `walker_buffer_bursts`, `context_slot_rate` and `closing_bursts`; `closing_bursts` at `RESIDUE_ENTRIES` 8 and 12 in `make residue`: 0 and 0; `make admission` passes every stream (3cc6f9d) | 9d5f17a's bench and `make residue`; `make admission` 3cc6f9d | met |
| Testbench | every run passes | 12 runs, 16 of 16 items | 9d5f17a | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches (default size; the run table's wrap at 8 and 12 runs only in `make residue`) | 9d5f17a | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%) and 19 of 20 (95%), three survivors listed | 9d5f17a | met |
| Logic cells at synthesis | at most 165,000 (1.5 times 110,000) | 164,288 (56,029 flops, 479 clock gates) | 3c70e68, `signoff --only size` | met |
| Payload staging | two pages | 199 host lines held with `pay_tready` low for one connection (189 and 183 at `RESIDUE_ENTRIES` 8 and 12, where the line reserve is larger), 72 for two interleaved (row T1, stated; 71 and 70 at 8 and 12); `staging_interleaved`, six stalls during interleaved traffic: mean 74.2, 74.5 and 72.7 lines at 4, 8 and 12, at least 68; drains 112 cycles after a 150-cycle stall | 9d5f17a, bench and `make residue` | met, T1 open as a figure |
| Utilization | 56% at the start | 63.31% of synthesized cells, taps and macros in the fixed outline | run 11, floorplan check | listed miss |
| Outline | fixed at freeze | 313.200 x 209.520 um, die_area_um2 65,621.7 | `scripts/outline.tcl` | fixed |
| Scan | 16 chains within 5%; chain check and shift simulation on the final netlist | run 14's stitched placement: 16 chains of 3,501 or 3,502 flops (0.03%), and the chain check passes; no final netlist of this RTL. Run 10b: the chain check and the shift simulation passed on its final netlist (Icarus) | run 14; run 10b | open for this RTL |
| Static IR drop | 2.4% at the virus' power; 3% by rail at 1.25 times | run 9 (an earlier RTL): VSS 3.32% (23.2 mV at `clkmacro_7`, south-west corner), VDD within 2.4%; own check by rail at 1.25 times: VDD 1.81%, VSS 3.57%, maps in `runs/ir_before_*.png` and `runs/ir_after_*.png` | run 9, aa71855 | open |
| rtl check | pass | passed on a synthesized netlist of the first freeze; not run on a final netlist | `runs/rtl_check.rst` | open |
| Views read back | within 10 ps | run 10b: setup, hold and latest clock-to-output within 8.41 ps; earliest clock-to-output +33.73 ps at SS, +21.69 at TT, +16.11 at FF (`cred_valid`), which the models do not carry | run 10b, 16e1b7e | open |
| Routing, DRC, LVS | clean | run 14: global routes without overflow after 9 extra rounds (2,886,258 um, 44.95% of the resources); a detailed route of the same global routes was at 3,123 violations after iteration 10, still falling, when a session's stop ended it, and none has finished. Run 10b: 4 router violations (2 M3 shorts of `net43022` to VDD, 2 M3 spacings to VSS); sign-off DRC passed, LVS failed on the short | run 14, a4c251f; run 10b, 16e1b7e | open |
| Power | figure | run 9 (an earlier RTL): 176.2 mW on the power virus, 107.1 mW of it in the SRAMs (estimates) | run 9, aa71855 | figure |

## Open

Each open item stands in `signoff/pending` with its figure and cause. In short:

- The detailed route of run 14's global routes, then the two ECO rounds, the final stage, the GDS, the views and
  their read-back, sign-off in both modes and the own checks. Every layout check of this RTL is open with them:
  setup and hold in both modes, routing, DRC and LVS, the clock tree as routed, static drop, power, the rtl check
  and the scan checks on the final netlist. Two earlier placements of this netlist did not converge in detailed
  routing (runs 11 and 12). Levers not yet tried if run 14 does not converge: the 7,395 ICGx4 gate clones (2,263
  um2, most of what the tree stage adds) and a lower placement density.
- No whole sign-off run and no clean-checkout `make signoff`; release 1.0 waits for them.
- Utilization at the start is 63.31% in the fixed outline (`floorplan_utilization`).
- Design review row T1 (staging capacity with interleaved connections) is open as a stated figure.
- Three surviving mutants: two in the walker's write buffer act only with 30 or 27 contexts waiting (the most
  seen is 18, and a reading of the room terms, not a formal proof, bounds them at 28), and one is shown by no
  port under the Interface rules. No test catches them.
- Rates: one beat a cycle holds while any n consecutive message lines give at most n + 4 descriptors and open
  at most n + 5 pages (Interface, Throughput); denser bursts hold `rx_tready` low. A front FIFO room of 9 would
  take n + 8, but gave 165,196 logic cells, over the limit.
- Slot changes on one context RAM: the two single-port context RAMs take a read and a write for each slot
  change, so streams beyond the limit that Interface, Throughput, states hold `rx_tready` low
  (`context_slot_rate` holds a stream at the limit). The bound of 6 waiting evictions under the stated rule
  rests on a cycle model's search, not on a proof on the RTL.
- Timing models: one clock-to-output arc, so the earliest arrival is not modelled.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block
off. It also uses Verilator, Icarus Verilog, Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, for synthesis and for streaming the GDS), the ASAP7 platform, KLayout, KLayout's Python module
(`$PYTHON_EXE`) for the pictures, and rumur for `make model` (installed by that target).

## Test command

```
bash .ci/run
```

It runs `make -j 4 ci`, whose parts run side by side: `signoff run signoff/rge.toml --only
lock,design,size,bench,coverage,mutants` (the size check on the flow's synthesized netlist), the residue-size
simulation at `RESIDUE_ENTRIES` 8 and 12, the four-state reset simulation of the synthesized netlist, and the
flow through detailed placement with `signoff run --early` on the placed database, the floorplan check, scan
stitching and the chain check. The flow fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply. Global placement (2,973 s in run 14's second rebuild, with its
two timing-driven repairs) is most of it, so CI is far from the 20-minute aim. A clean checkout of commit
a4c251f passed it in 4,608 s. `make admission` (the admission streams and the bench's descriptor density scenario) runs outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rge` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` holds the protocol models |
| `tests/` | residue-size simulation, four-state reset check, scan shift simulation |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | synthesis script, the Tcl stages to GDS, `flow/flow.mk`, the hand-off views (`flow/views.mk`) |
| `scripts/` | own checks, bump assignment, layout pictures |
| `signoff/` | sign-off configuration, locked limits, bump assignment and feed points, the open items |
| `doc/` | specification, interface, integration notes, design review, own checks, views |
| `runs/` | run table, run records and the layout pictures |

## Make targets

| Target | Does |
|---|---|
| `make ci` | what CI runs |
| `make synth`, `floorplan`, `grid`, `scan`, `place` | one flow stage each; a stage is redone when the content of its inputs changes |
| `make stitch`, `cts`, `global-route`, `route`, `final`, `gds` | the stages after placement; `make layout` runs them all |
| `make eco` | the ECO on the detailed route with its extracted parasitics: setup by threshold voltage swaps, judged again on the extracted wires after each pass, useful skew at `outq_room` and at clock gate clones whose enable misses setup, slew and hold repair, the rerouted nets judged on their global routes, and an incremental route (`build/rge/5_3_eco.odb`) |
| `make eco2` | the same round again on the first's routed database (router violation nets, hold) and its route (`build/rge/5_4_eco2.odb`), which the final stage reads |
| `make checkpoint STAGE=S`, `make resume STAGE=S` | save the database `build/rge/S.odb` as text in `runs/checkpoints/S/` (its DEF, its global routing guides and the reports and logs written so far, compressed), and build it again from there on another machine; `make route -o build/rge/5_1_grt.odb`, for instance, then goes on from it without the stages before it |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-chains` | floorplan and chain checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/rge/views` |
| `make bumps` | the bump assignment and feed points, compared with the committed copies |
| `make signoff` | the flow from a clean build, the views, the whole sign-off run and the own checks (hours) |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make residue` | `spill`, `closing_bursts`, `staging_full` and `staging_interleaved` at `RESIDUE_ENTRIES` 8 and 12 |
| `make admission` | the directed admission streams and the bench's descriptor density scenario |
| `make ir-before` | IR maps of the final layout with the grid taken back to the base grid |
| `make views-readback` | the timing models read back in a small top and compared with the flat block |

`build/` is a link to a folder under `/var/cache` on the development machines and an ordinary folder elsewhere.
