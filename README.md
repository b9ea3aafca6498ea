# sadalbari-rge

The request gather engine (rge) of a 200 Gb/s file-storage SmartNIC takes SMB Direct data transfer messages from
the RDMA receive engine on a 256-bit stream, reassembles each connection's fragments into SMB2 messages, walks
their compound headers, and writes WRITE payload into posted 4 KiB host pages with one descriptor per page. It is
one flat ASAP7 block clocked at 943 ps (SS, 0.63 V, 100 C) with 13 SRAM macros. The chip has two instances, one
per network port.

![placed block of run 9 on its global routes, in the fixed outline: macros purple, registers green, buffers orange, logic blue](runs/grt_run9.png)

The block is **not signed off**. The RTL after the fixes of the descriptor density and design review rows T2 and
T3 passes its function checks. Run 8b's detailed routing did not converge: the router, taken on from its
saved wires, left 2,372 violations, 1,060 of them east of the front FIFO's capped box (cell density, 87% with the
clock tree) and 918 over the south-west state RAMs (M6 between the hot-spot straps). The ECO on its extracted
wires took setup from -50.77 to +5.00 ps and hold to +5.00 ps, but its detailed route on that unconverged base
ended at 5,898 violations and -291.81 ps, so run 8b goes no further. Run 9 caps the front FIFO's box to x 180 um and
holds back M6 over the register files for the global router. Its tree passes the clock report before repair
(spread 32.9 ps at FF, slew 43.2 ps at TT), and it routes globally without overflow with setup at +3.55 ps after
repair. Its detailed routing, the ECO, the final database, the views and a whole `signoff run` have not been run.
The last whole sign-off run (SIGNOFF OPEN, 22 checks passed) was of the first layout of an earlier RTL (commit
38f02d9, `runs/signoff_first.rst`), which this README no longer reports against.

Figures below come from commit eebc2f5 (function checks, `make admission`, `make residue`, synthesis), commit
40fd519 (mutants), run 9 (`runs/layout_run9.rst`, flow scripts of commit 7adac7e) and run 8b
(`runs/layout_run8.rst`), unless a row names another source.

## RTL freeze

The RTL is frozen again at commit b2776e1, after three fixes made after the first freeze (5d28c7d), each with a
directed run that failed before it and passes after it: the descriptor front FIFO takes four descriptors a cycle
and holds 104, so that no stream that the ports accept loses a descriptor; `buf_tready` falls while 252 discarded
buffers wait for their errors; a staging read wins over a write to its macro, whose line waits one cycle. Later
RTL changes need a reason from a report, a review or a failing test. The outline stays as it was fixed at the
first freeze: **width 313.200 um, height 209.520 um, die_area_um2 65,621.7**, core 308.880 x 205.200 um
(`scripts/outline.tcl`, Specification, Core size). The new netlist fills 59.43% of that core at the start,
outside the floorplan check's 56% +/- 0.5%, and the outline was not moved (`floorplan_utilization` in
`signoff/pending`).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 943 ps at SS, WNS >= 0 | +3.55 ps on the global routes after their repair (`outq_room`); -7.16 ps after the clock tree's repair on the placement estimate. Run 8b on its extracted, unconverged routes: -50.77 ps, +5.00 ps after the ECO's repairs, -291.81 ps after the ECO's detailed route (`u_desc_ram_0` data pins) | run 9; run 8b ECO | open until routed |
| Hold, both modes, SS, TT and FF | closed | -8.37 ps at FF on the global routes (TNS -39.2 ps, no hold repair in that stage); +2.39 ps after the tree's repair with 9,122 hold buffers | run 9 | open until routed |
| Clock tree | one latency within the specification's 46 ps at FF; slew at most 60 ps at TT | spread 32.9 ps at FF, 39.2 ps at TT over 51,301 register and SRAM pins; worst slew 43.2 ps at TT | run 9, `scripts/clock_report.tcl` | met before repair |
| Receive throughput (`bench_rx_gbps`) | at least 268 Gb/s | 271.47 Gb/s | eebc2f5, bench | met |
| Testbench | every run passes | 12 runs, 16 of 16 items, `descriptor_density` among them; `make admission` passes every stream | eebc2f5 | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | eebc2f5 | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%) and 19 of 20 (95%), three survivors listed | 40fd519 | met |
| Logic cells at synthesis | at most 165,000 (1.5 times 110,000) | 151,401 (51,282 flops, 448 clock gates) | run 7 | met |
| Payload staging | two pages | 199 host lines held with `pay_tready` low for one connection, 70 for two interleaved (row T1, stated); drains 132 cycles after a 150-cycle stall | eebc2f5, bench | met, T1 open as a figure |
| Utilization | 56% at the start | 59.43% of synthesized cells, taps and macros in the fixed outline | run 7, floorplan check | listed miss |
| Outline | fixed at freeze | 313.200 x 209.520 um, die_area_um2 65,621.7 | `scripts/outline.tcl` | fixed |
| Scan | 16 chains within 5% | 3,205 or 3,206 flops (0.03%), each ending through one buffer | run 9, chain check | met at stitching |
| Static IR drop | 2.4% at the virus' power; 3% by rail at 1.25 times | no map of run 7; run 6 with the fallback power (twice the virus) 2.44% VDD, 3.34% VSS after the straps | `runs/ir_frozen.rst` | open |
| rtl check | pass | passed on a synthesized netlist of the first freeze; no final netlist checked | `runs/rtl_check.rst` | open |
| Views read back | within 10 ps | figures of an older layout | `runs/views_readback.rst` | open |
| Routing, DRC, LVS | clean | run 9: global routing without overflow, 36.6% of the resources; detailed routing not run. Run 8b: 2,372 violations after the router's later iterations on its saved wires (1,060 east of the front FIFO's box, 918 over the south-west state RAMs, 844 on M6) | run 9; run 8b | open |
| Power | figure | 156.5 mW on the power virus, first layout (SRAMs 107.4 mW) | `runs/signoff_first.rst` | figure of an old RTL |

## Open

Each open item stands in `signoff/pending` with its figure and cause. In short:

- Layout: run 9's detailed routing (`make route`, to convergence or iteration 20), the ECO, the final database,
  GDS, views, IR maps under the power virus and the whole sign-off run are not done (`runs/layout_run9.rst`).
  Run 8b's routing did not converge (`runs/layout_run8.rst`).
- Setup +3.55 ps and hold -8.37 ps at FF on run 9's global routes, and 70 slew misses on the scan enable tree,
  for the ECO on the extracted wires.
- The gate clones add up to 17 points of cell area where the front FIFO's registers stand, since each entry's
  registers spread over the box and a clone serves 6.6 registers on average.
- Utilization at the start is 59.43% in the fixed outline (`floorplan_utilization`).
- Design review row T1 (staging capacity with interleaved connections) is open as a stated figure.
- Three surviving mutants (two act only with 27 or 24 contexts waiting in the walker's write buffer, where no stream has held more than 18 and a reading of the room terms, not a formal proof, bounds the waiting contexts at 23; one is shown by no port under the Interface rules).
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
lock,design,bench,coverage,mutants`, the residue-size simulation at `RESIDUE_ENTRIES` 8 and 12, the four-state
reset simulation of the synthesized netlist, and the flow through detailed placement with `signoff run --early` on
the placed database, the floorplan check, scan stitching and the chain check. The flow fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. A clean checkout of commit
d41bfb3 passed in 3,228 s with a global-routing trial beside it (0eb16d7: 3,558 s on 7 of the 15 cores); global
placement (about 40 minutes, its two timing-driven repairs of 170,000 nets) is most of it, so CI is still far from the 20-minute aim.
The RTL of this README's freeze has 7,712 more flops, and its global placement took 2,500 s in run 7, against
2,421 s for run 6. Each part of `make ci` was run on this RTL with the scripts as committed here, in the working build and not from a clean checkout
(function checks, residue sizes, four-state reset, early sign-off, floorplan and chain checks), and all passed.
The CI of commit 138d6a5 passed in 2,564 s.
`make admission` (the admission streams and the listed descriptor density scenario) runs outside CI.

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
| `make eco` | timing and design-rule repair on the routed database with its extracted parasitics, then an incremental route (`build/rge/5_3_eco.odb`), which the final stage reads |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-chains` | floorplan and chain checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/rge/views` |
| `make bumps` | the bump assignment and feed points, compared with the committed copies |
| `make signoff` | the flow from a clean build, the views, the whole sign-off run and the own checks (hours) |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make residue` | the spill scenario at `RESIDUE_ENTRIES` 8 and 12 |
| `make admission` | the directed admission streams and the bench's descriptor density scenario (a listed miss) |
| `make ir-before` | IR maps of the final layout with the grid taken back to the base grid |
| `make views-readback` | the timing models read back in a small top and compared with the flat block |

`build/` is a link to a folder under `/var/cache` on the development machines and an ordinary folder elsewhere.
