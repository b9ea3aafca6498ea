# sadalbari-rge

The request gather engine (rge) of a 200 Gb/s file-storage SmartNIC takes SMB Direct data transfer messages from
the RDMA receive engine on a 256-bit stream, reassembles each connection's fragments into SMB2 messages, walks
their compound headers, and writes WRITE payload into posted 4 KiB host pages with one descriptor per page. It is
one flat ASAP7 block clocked at 943 ps (SS, 0.63 V, 100 C) with 13 SRAM macros. The chip has two instances, one
per network port.

![routed block of run 9 after its ECO route (final database, not signed off), M1 to M7 only, without M8 and M9: M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan](runs/route_run9.png)

The block is **not signed off**. The RTL after the fixes of the descriptor density and design review rows T2 and
T3 passes its function checks. Run 9 is routed: its detailed routing converged to 10 violations after
iteration 20 (run 8b: 1,038 after 15), the ECO on the extracted wires took setup from -53.45 to +5.04 ps and
hold to +5.00 ps on the placement estimate, and the ECO route, now with each retry after a pin without access
in a session of its own, ended with no violations. On the ECO route's extracted wires setup is -135.47 ps at
SS at the descriptor RAM's write data (two of the ECO's hold buffers, judged on the estimate, lie on those
paths) and 1,776 pins exceed the slew limit on the scan enable nets of the gate clones, so a second ECO round
on the routed wires comes next. The final database, the views, the IR maps and a whole `signoff run` of this
layout have not been run. The last whole sign-off run (SIGNOFF OPEN, 22 checks passed) was of the first layout
of an earlier RTL (commit 38f02d9, `runs/signoff_first.rst`), which this README no longer reports against.

Figures below come from commit eebc2f5 (function checks, `make admission`, `make residue`, synthesis), commit
40fd519 (mutants), run 9 (`runs/layout_run9.rst`: flow scripts of commit 7adac7e to global and detailed routing, of commit
57d4cc7 for the ECO and its route) and run 8b (`runs/layout_run8.rst`), unless a row names another source.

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
| Core clock | 943 ps at SS, WNS >= 0 | -135.47 ps on the ECO route's extracted wires (`u_desc_ram_0` `wdata_in`, TNS -1,912 ps); -53.45 ps on the detailed routes before the ECO, +5.04 ps after its repairs on the placement estimate | run 9 | open |
| Hold, both modes, SS, TT and FF | closed | +3.43 ps at FF and +17.02 ps at SS on the ECO route's extracted wires, after 1,071 hold buffers of the ECO and 9,122 of the tree stage | run 9 | met at SS and FF in the flow (TT not measured), no sign-off run |
| Clock tree | one latency within the specification's 46 ps at FF; slew at most 60 ps at TT | spread 32.9 ps at FF, 39.2 ps at TT over 51,301 register and SRAM pins; worst slew 43.2 ps at TT | run 9, `scripts/clock_report.tcl` | met before repair |
| Receive throughput (`bench_rx_gbps`) | at least 268 Gb/s | 271.47 Gb/s | eebc2f5, bench | met |
| Testbench | every run passes | 12 runs, 16 of 16 items, `descriptor_density` among them; `make admission` passes every stream | eebc2f5 | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | eebc2f5 | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%) and 19 of 20 (95%), three survivors listed | 40fd519 | met |
| Logic cells at synthesis | at most 165,000 (1.5 times 110,000) | 151,401 (51,282 flops, 448 clock gates) | run 7 | met |
| Payload staging | two pages | 199 host lines held with `pay_tready` low for one connection, 70 for two interleaved (row T1, stated); drains 132 cycles after a 150-cycle stall | eebc2f5, bench | met, T1 open as a figure |
| Utilization | 56% at the start | 59.43% of synthesized cells, taps and macros in the fixed outline | run 7, floorplan check | listed miss |
| Outline | fixed at freeze | 313.200 x 209.520 um, die_area_um2 65,621.7 | `scripts/outline.tcl` | fixed |
| Scan | 16 chains within 5%; chain check and shift simulation on the final netlist | 3,205 or 3,206 flops (0.03%) on run 9's final database; the shift simulation ran out of its 600 s limit | run 9, chain check and `tests/scan/run.sh` | chains met, shift open |
| Static IR drop | 2.4% at the virus' power; 3% by rail at 1.25 times | no map of run 7; run 6 with the fallback power (twice the virus) 2.44% VDD, 3.34% VSS after the straps | `runs/ir_frozen.rst` | open |
| rtl check | pass | passed on a synthesized netlist of the first freeze; no final netlist checked | `runs/rtl_check.rst` | open |
| Views read back | within 10 ps | figures of an older layout | `runs/views_readback.rst` | open |
| Routing, DRC, LVS | clean | run 9: the router's 0 violations after the ECO route (10 after detailed routing, iteration 20); no sign-off DRC or LVS of it. 1,776 slew misses on the scan enable nets of the gate clones | run 9 | open |
| Power | figure | 156.5 mW on the power virus, first layout (SRAMs 107.4 mW) | `runs/signoff_first.rst` | figure of an old RTL |

## Open

Each open item stands in `signoff/pending` with its figure and cause. In short:

- Layout: run 9 is routed without router violations, but setup is -135.47 ps at SS on the ECO route's
  extracted wires and 1,776 pins exceed the slew limit on the gate clones' scan enable nets; a second ECO round
  on the routed wires, then the final database, GDS, views, IR maps under the power virus and the whole sign-off
  run are not done (`runs/layout_run9.rst`).
- The scan shift simulation on run 9's final netlist did not finish within its 600 s limit (no output); the
  chain check on that database passed (16 chains of 3,205 or 3,206 flops).
- The gate clones' `SE` pins join scan enable nets built for 32 loads (80 and more now), and the ECO's slew
  repair on them left a `BUFx24` driving 83 pins; they are to be buffered in the tree stage.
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
The CI of commit 138d6a5 passed in 2,564 s, and that of commit aa534fc in 2,758 s.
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
| `make eco` | two ECO rounds, each a timing and design-rule repair on a routed database with its extracted parasitics and then an incremental route: the first on the detailed route (`build/rge/5_3_eco.odb`), the second on the first's result (`build/rge/5_4_eco2.odb`), which the final stage reads |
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
