# sadalbari-rge

The request gather engine (rge) of a 200 Gb/s file-storage SmartNIC takes SMB Direct data transfer messages from
the RDMA receive engine on a 256-bit stream, reassembles each connection's fragments into SMB2 messages, walks
their compound headers, and writes WRITE payload into posted 4 KiB host pages with one descriptor per page. It is
one flat ASAP7 block clocked at 943 ps (SS, 0.63 V, 100 C) with 13 SRAM macros. The chip has two instances, one
per network port.

![placed block: macros purple, registers green, logic blue, buffers orange](runs/place.png)

The block is **not signed off**, and the RTL is not frozen. The RTL, testbench, reference model, protocol models, constraints and the flow
through detailed placement are in place; clock tree, routing, GDS and the hand-off views are not built yet, so a
whole sign-off run cannot pass. Every open item is listed with its figure in `signoff/pending`.

## Targets and results

Flow figures are from a clean checkout of commit 717e6a5 run by `make ci`; bench and mutant figures are from
commit e4b8331, whose RTL is that of 717e6a5. Run records are in `runs/runs.rst`.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 943 ps at SS | setup WNS -24.4 ps, TNS -87.3 ps at placement (ideal clocks) | flow through placement | open: no clock tree or routing yet |
| Receive throughput (`bench_rx_gbps`) | at least 268 Gb/s | 271.47 Gb/s | bench `+test=workload` | met |
| Testbench on RTL | every run passes | 12 of 12 runs pass, also at seeds 1 to 4 (seeds 1 to 100 passed before the last bench extension) | `signoff run --only bench` | met |
| Mutants | 85% of 30, 70% of 20 in control | both items pass | `signoff run --only mutants` | met |
| Logic cells at synthesis | about 50,000 planned, at most 100,050 | 101,914 (28,668 flops) | flow synthesis | open: over by 1.9% |
| Utilization | 56% at the floorplan | 55.8% at the floorplan, 61.2% after placement | flow floorplan and placement | met at the floorplan |
| Outline | 1.5:1, long side east to west | 277.8 x 185.8 um die, core 273.5 x 181.4 um | flow floorplan | met |
| SLVT share | at most 25% of cells | 4.0% | flow placement | met |
| Scan | 16 chains balanced within 5% | scan flops in, chains not stitched | flow scan stage | open |
| Hold, both modes, SS and FF | closed | not measured | | open |
| Static IR drop | at most 2.4% at virus power | not measured | | open |
| Payload staging | two pages | one page (128 lines) | RTL | open |
| DRC and LVS | no class beyond a stock block's | no GDS yet | | open |

The design is flat, so its flat timing is the sign-off command's own timing. The project's own checks are the
floorplan and scan target check (`scripts/check_floorplan.tcl`), the four-state reset check of the synthesized
netlist in Icarus (`tests/xcheck`), and the residue-size simulation (`tests/run_residue.sh`). The scan shift
simulation and the checks of clock skew, chain balance and IR drop by rail need the stitched and routed design
and are not written yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block
off. It also uses Verilator, Icarus Verilog, Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), the ASAP7 platform, KLayout's Python module (`$PYTHON_EXE`) for the layout picture, and rumur for
`make model` (installed by that target).

## Test command

```
bash .ci/run
```

It runs `make ci`: `signoff run signoff/rge.toml --only lock,design,bench,mutants`, the residue-size simulation at
`RESIDUE_ENTRIES` 8 and 12, the flow through detailed placement, `signoff run --early` on the placed database and
the floorplan check. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rge` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` holds the protocol models |
| `tests/` | residue-size simulation, four-state reset check |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | synthesis script and the Tcl stages through placement, `flow/flow.mk` |
| `scripts/` | floorplan check, layout picture |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Make targets

| Target | Does |
|---|---|
| `make ci` | what CI runs |
| `make synth`, `floorplan`, `grid`, `scan`, `place` | one flow stage each; a stage is redone when the content of its inputs changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan target check on the placed database |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make residue` | the spill scenario at `RESIDUE_ENTRIES` 8 and 12 |

`build/` is a link to a folder under `/var/cache` on the development machines and an ordinary folder elsewhere.
