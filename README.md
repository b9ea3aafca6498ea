# sadalbari-rge

The request gather engine (rge) of a 200 Gb/s file-storage SmartNIC takes SMB Direct data transfer messages from
the RDMA receive engine on a 256-bit stream, reassembles each connection's fragments into SMB2 messages, walks
their compound headers, and writes WRITE payload into posted 4 KiB host pages with one descriptor per page. It is
one flat ASAP7 block clocked at 943 ps (SS, 0.63 V, 100 C) with 13 SRAM macros. The chip has two instances, one
per network port.

![routed block of run 10 after its ECO (final database, not signed off), M1 to M7 only, without M8 and M9: M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan](runs/route_run10.png)

The block is **not signed off**. The RTL after the fixes of the descriptor density and design review rows T2 and
T3 passes its function checks. Run 9 is routed and its final database comes from its second ECO round
(`build/rge/final.odb`, flow scripts of commit aa71855 to that round's route). Sign-off of its layout, deck and
timing groups (`signoff run --only layout,decks,timing`) passes placement, grid, power, DRC, LVS, corners and
parasitics, and leaves open setup -149.08 ps at SS (291 endpoints, TNS -8,865 ps, the descriptor RAM's write
data and the front FIFO's gate clone enables), hold -16.59 ps at FF on four scan inputs, 46 pins over the slew
limit at SS and static drop 3.32% on VSS. The scan shift simulation and the chain check pass on its netlist.
Three ECO rounds on routed wires have missed setup: the first reached -135.47 ps after its route, the second
-149.08 ps, and the third, by sizing alone judged on the extracted wires, -132.31 ps before its route; the paths
left are limited by the RC of long nets in the congested front FIFO (`runs/layout_run9.rst`). No whole sign-off
run, and no clean-checkout `make signoff`, has been made of this layout, so release 1.0 is not declared.

Run 10 (`runs/layout_run10.rst`) takes run 9's clock tree database and repairs before the detailed router on a
global-route estimate whose wire capacitance was calibrated against run 9's extraction (1.15 times on M2 to M7),
with hold repaired and the gate clones' scan enable nets split before routing. Its detailed route reads -70.64 ps
at SS on its extracted wires, at `outq_room` (20 cells deep), with 9 endpoints and TNS -134.32 ps, against run 9's
-53.45 ps on 485 endpoints and TNS -2,999 ps, and hold -3.50 ps against -28.87 ps. Its ECO, by sizing on the
extracted wires and useful skew at `outq_room`, reached +5.05 ps and hold +5.02 ps with the nets that it changed
on the placement estimate, and after its route -50.73 ps on 13 endpoints (TNS -325.47 ps) at the descriptor RAM's
write data and one front FIFO gate's clones, with hold -1.78 ps at FF and no slew miss: the best routed figure so
far, not yet met. The final stage then wrote run 10's final database and GDS (the picture above, flow scripts
of commit f0c37e3), whose report reads the same -50.73 ps. Views, sign-off, own checks and IR have not yet been
run on it, so the figures in the table below that name run 9 are those of run 9's final database.

Figures below come from commit eebc2f5 (function checks, `make admission`, `make residue`, synthesis), commit
40fd519 (mutants), run 9 (`runs/layout_run9.rst`: flow scripts of commit 7adac7e to global and detailed routing,
of commit 57d4cc7 for the first ECO round and its route, of commit aa71855 for the second round, the final
database and the sign-off run of its layout, deck and timing groups), run 10 (`runs/layout_run10.rst`, flow
scripts of commits 9bba7ac and f0c37e3) and run 8b (`runs/layout_run8.rst`), unless a row names another source.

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
| Core clock | 943 ps at SS, WNS >= 0 | -149.08 ps at SS in sign-off of the final database (second ECO round; 291 endpoints, TNS -8,865 ps, `u_desc_ram_0` `wdata_in` and the front FIFO gate clones' `ENA`); best -135.47 ps after the first round's route; -132.31 ps after the third round's sizing, before its route | run 9, aa71855 | open, three ECO rounds missed; run 10 (f0c37e3): detailed route -70.64 ps extracted (9 endpoints), after its ECO's route **-50.73 ps** (13 endpoints, TNS -325.47 ps), no final database yet |
| Hold, both modes, SS, TT and FF | closed | -16.59 ps at FF, -11.57 ps at TT, -4.08 ps at SS on four scan inputs of `head_select` registers, in sign-off of the final database | run 9, aa71855 | open |
| Clock tree | one latency within the specification's 46 ps at FF; slew at most 60 ps at TT | spread 32.9 ps at FF, 39.2 ps at TT over 51,301 register and SRAM pins; worst slew 43.2 ps at TT | run 9, `scripts/clock_report.tcl` | met before repair |
| Receive throughput (`bench_rx_gbps`) | at least 268 Gb/s | 271.47 Gb/s | eebc2f5, bench | met |
| Testbench | every run passes | 12 runs, 16 of 16 items, `descriptor_density` among them; `make admission` passes every stream | eebc2f5 | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | eebc2f5 | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%) and 19 of 20 (95%), three survivors listed | 40fd519 | met |
| Logic cells at synthesis | at most 165,000 (1.5 times 110,000) | 151,401 (51,282 flops, 448 clock gates) | run 7 | met |
| Payload staging | two pages | 199 host lines held with `pay_tready` low for one connection, 70 for two interleaved (row T1, stated); drains 132 cycles after a 150-cycle stall | eebc2f5, bench | met, T1 open as a figure |
| Utilization | 56% at the start | 59.43% of synthesized cells, taps and macros in the fixed outline | run 7, floorplan check | listed miss |
| Outline | fixed at freeze | 313.200 x 209.520 um, die_area_um2 65,621.7 | `scripts/outline.tcl` | fixed |
| Scan | 16 chains within 5%; chain check and shift simulation on the final netlist | 3,205 or 3,206 flops (0.03%); the shift simulation passes on the final netlist (1,268 s, Icarus) | run 9, aa71855, `tests/scan/run.sh` | met |
| Static IR drop | 2.4% at the virus' power; 3% by rail at 1.25 times | sign-off: VSS 3.32% (23.2 mV at `clkmacro_7`, south-west corner), VDD within 2.4%; own check by rail at 1.25 times: VDD 1.81%, VSS 3.57% (base grid without the hot-spot straps: 3.42% and 4.81%), maps on one scale in `runs/ir_before_*.png` and `runs/ir_after_*.png` | run 9, aa71855 | open |
| rtl check | pass | passed on a synthesized netlist of the first freeze; not run on run 9's final netlist | `runs/rtl_check.rst` | open |
| Views read back | within 10 ps | setup, hold and latest clock-to-output within 8.4 ps; earliest clock-to-output +33.64 ps at SS, +21.83 at TT, +16.15 at FF (`cred_valid`), which the models do not carry | run 9, aa71855, `runs/views_readback.rst` | open |
| Routing, DRC, LVS | clean | the router's 0 violations after the second ECO round's route; sign-off DRC passes (the deck on 135 of the die's 672 windows) and LVS passes (metal traced to the cells' pins, the kit has no LVS deck); sign-off's routing check had not reported when the run was landed. 46 pins over the slew limit at SS, worst 526 ps at gate clone `ENA` | run 9, aa71855 | open (slew) |
| Power | figure | 176.2 mW on the power virus, 107.1 mW of it in the SRAMs (the own IR check's 220.3 mW and 133.9 mW at 1.25 times the sign-off power check's instance power); the SRAM figures are estimates | run 9, aa71855 | figure |

## Open

Each open item stands in `signoff/pending` with its figure and cause. In short:

- Setup: three ECO rounds on routed wires missed it on run 9 (best -135.47 ps after the first round's route; the
  final database of the second round reads -149.08 ps in sign-off). Run 10 moved the repair before the router,
  on a calibrated estimate: -70.64 ps after its detailed route at one register, `outq_room`, +5.05 ps after its
  ECO on the estimate, and -50.73 ps after that ECO's route (13 endpoints in the front FIFO and at the descriptor
  RAM's write data), the best routed figure so far. Each round judged the nets that it changed on the
  placement estimate, which the router lays out about twice as long in the congested front FIFO, and the paths
  left are limited by the RC of long nets there. The third round (sizing alone, judged on the extracted wires)
  reached -132.31 ps before a route and is not in the chain to the final database (`runs/layout_run9.rst`).
- Hold: -16.59 ps at FF on four scan inputs of `head_select` registers.
- Slew: 46 pins at SS on the front FIFO gate clones' enable nets. The scan enable nets, split by location in the
  second round, have none.
- Static drop: VSS 3.32% in sign-off, at the south-west corner.
- No whole sign-off run of run 9: its function and logic groups (the rtl check among them) were not run on the
  final database. The views were written from it and pass their own check (`make views`), and the integration
  notes give its figures; release 1.0 waits for a clean-checkout `make signoff`.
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
| `make eco` | the ECO on the detailed route with its extracted parasitics: setup by sizing and threshold voltage, judged again on the extracted wires after each pass, then slew and hold repair, and an incremental route (`build/rge/5_3_eco.odb`), which the final stage reads |
| `make eco2` | a further sizing round on the first's result and its route (`build/rge/5_4_eco2.odb`); not in the chain to the final database |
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
