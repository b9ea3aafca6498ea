Own checks
==========

Sign-off measures the rge layout for legality, timing, power and static drop at its own feed points. Four
scripts hold the layout to the targets of the Specification that sign-off does not measure: the floorplan
utilization, the SLVT share and the use of the top layers, the scan chains, the clock arrival at the registers of
each interface, and the static drop when each rail is fed at its own bumps.

Each script is run from the project's root in OpenROAD, with its inputs in environment variables:

.. code-block:: sh

   DB=build/rge/final.odb FLOOR_DB=build/rge/2_1_floorplan.odb FLOW_HOME=/opt/orfs/flow FLOW_VT="LVT RVT SLVT" \
     openroad -no_init -exit scripts/check_targets.tcl

A script prints one line for each item, ``PASS item: figure`` or ``FAIL item: figure and reason``, and exits with
status 1 when any item fails. A missing input file, an unreadable line, a missing column or header in a tool's
output and an error inside an item all make that item fail. The scripts set no time limit of their own, so a
caller that needs one runs them under ``timeout``, whose non-zero status counts as a failure. Every script uses
four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Variable
     - Used by
     - Content
   * - ``DB``
     - all
     - Database under check
   * - ``FLOOR_DB``
     - targets
     - Floorplan database
   * - ``FLOW_HOME``, ``FLOW_VT``
     - targets, port clocks, IR
     - As the flow sets them, for ``flow/settings.tcl`` and the platform
   * - ``CORNER``
     - port clocks
     - ``slow`` (SS libraries) or ``fast`` (FF libraries)
   * - ``SPEF``
     - port clocks, IR
     - Parasitics, optional. Without it the placement estimate is used
   * - ``POWER_TSV``
     - IR
     - Instance power of the power virus, as the sign-off power check writes it
   * - ``ACTIVITY``
     - IR
     - ``default`` selects the development fallback when ``POWER_TSV`` is not given
   * - ``BUMPS``
     - IR
     - Bump assignment, one bump a line (``name net x_um y_um pad_um``), comments start with ``#``
   * - ``OUT``
     - IR
     - Output folder, ``build/checks/ir`` by default
   * - ``SLVT_LIMIT_PCT``, ``SKEW_LIMIT_PS``
     - targets, port clocks
     - Limit overrides, for runs on a deliberately bad input only

Targets
-------

``scripts/check_targets.tcl`` reads ``FLOOR_DB`` and ``DB``. Fill and decap cells (LEF class ``CORE SPACER``) are
left out of every count.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Measure
     - Limit
   * - ``utilization_floorplan``
     - Area of the standard cells including taps, plus the macros, over the core area, in ``FLOOR_DB``
     - The floorplan target of 56%, within 0.5 points, both from ``flow/settings.tcl``
   * - ``utilization_final``
     - The same measure in ``DB``
     - Figure only
   * - ``clock_gating``
     - Flops whose clock, traced up through buffers and inverters, comes from a clock gate, over all flops
     - At least 90%, the project's reading of clock gating throughout
   * - ``slvt_share``
     - Standard cells whose master ends in ``_SL``, over all standard cells without taps, by count
     - At most 25%
   * - ``top_layers``
     - Shapes above M7 on every net, including wires, special wires, vias and pins
     - Only special wires of VDD and VSS on M8 and M9, and both nets on both layers

The top layer item fails on a database with no routed signal net, since such a database would pass it without
having been routed. Sign-off's routing check also holds signal nets to M7; this item adds that M8 and M9 carry
nothing but the VDD and VSS straps.

Scan chains
-----------

``scripts/check_chains.tcl`` traces each chain in ``DB`` from ``scan_in[i]``. From a net it follows buffers
(``BUF`` and ``HB`` cells) to every reachable ``SI`` pin of an ``SDFH`` flop and every reachable ``scan_out``
port, and steps on from the flop's ``QN``. Functional loads are passed by.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Fails when
   * - ``chain_0`` to ``chain_15``
     - The chain forks into two scan inputs, loops, stops at an open ``QN``, reaches no scan input and no
       ``scan_out`` or ends at another chain's ``scan_out``. The figure is the chain's length and the number of
       buffers between its last flop and ``scan_out``, which hold repair may raise above one
   * - ``membership``
     - An ``SDFH`` flop is in no chain or in more than one
   * - ``balance``
     - (longest - shortest) / shortest exceeds 5%, as the Specification (Scan) words the balance. The spread over
       the mean is printed beside it
   * - ``chain_ends``
     - The last flop of a chain matches ``*u_reset_sync.stage_1*``

Port clocks
-----------

``scripts/check_port_clocks.tcl`` reads the libraries of ``CORNER`` and the database, takes the parasitics from
``SPEF`` or from the placement estimate (M8 and M9 at the resistance that the flow sets), and reads the functional
constraints as the flow does after the clock tree, so that every clock is propagated.

A port register is a flop that meets a port through buffers and inverters alone. For an input this is any data
pin of the flop (every input but ``CLK``), and for an output it is the flop's ``QN``. Inverters must be allowed,
because the ``SDFH`` flops have only ``QN`` and each registered output passes an inverter, and repair adds buffers
beside the port buffer. The arrival at a register is the mean of the early and the late rise at its ``CLK`` pin,
as the port budgets take it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Measure and limit
   * - ``clock_tree``
     - Largest number of pins on a net that feeds a port register's ``CLK``. Above 100 no tree was built, and the
       item fails
   * - ``rx_``, ``buf_``, ``pay_``, ``desc_``, ``cred_``, ``scan_``
     - Register count, insertion delay (mean arrival), least and greatest arrival and skew of the group's
       registers. Each register must lie within 5% of the period or 30 ps of its group's mean, whichever is
       larger (47.2 ps at 943 ps). The ``scan_`` group holds the registers of ``scan_in`` and ``scan_out``
       (``scan_en`` and ``scan_clk`` are held or clock ports)

Sign-off's clocks check applies the same margin against the mean over all registers of the clock. This script
gives the insertion delay of each interface and holds each group to its own mean.

Static drop at the bumps
------------------------

``scripts/check_ir.tcl`` repeats the static drop analysis of the Specification (Power) with each rail fed only at
its bumps. Every instance draws 1.25 times its power in ``POWER_TSV`` (column ``total_w``). Each SRAM macro also
draws 1.25 times its power from the Specification:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
   * - ``fakeram7_64x256``
     - 5.0
   * - ``fakeram_256x64``
     - 3.0
   * - ``fakeregfile_128x64``
     - 3.0

The session reads a library that holds units and no cells, so that PDNSim adds no Liberty power of its own to the
given figures. Every instance of the power file must be in the database and every database instance must have a
row, or the ``power`` item fails. The ``bumps`` item fails on an unreadable line, on a rail without bumps and on a
pad that meets no M9 strap of its net, because PDNSim would feed the nearest node of such a pad without a warning.

For each rail a source file for ``analyze_power_grid -vsrc`` holds one line per bump of that net (``x, y, size,
voltage`` in um and V), and PDNSim feeds the nodes of the net's M9 straps within the pad. Layer resistance is the
platform's, with M8 at 8.4e-3 and M9 at 8.9e-3 as in the flow. The supply is the Specification's nominal 0.7 V,
which is also the supply of the typical libraries that the power check uses. The SS libraries are at 0.63 V, so the
figure also gives the drop as a share of 0.63 V.

The ``ir_VDD`` and ``ir_VSS`` items give the worst drop at a cell pin in mV and as a share of 0.7 V, with a limit
of 3% (21 mV). Each writes ``OUT/NET.voltage.csv`` and a heat map ``OUT/NET.png``, drawn by ``scripts/ir_map.py``
with ``$PYTHON_EXE`` (numpy, no plotting library). The map shows the worst drop in each pixel from dark blue (none)
to red (the worst, given in the PNG's comment and on the console), the net's bump pads in black and a colour scale
on the right.

Before the power check has run, ``ACTIVITY=default`` gives every net an activity of 0.2 at the functional clock
and takes the typical libraries. This fallback only shows that the analysis runs and is not the check.

Runs on bad inputs
------------------

Each script is run on a deliberately bad input, and passes that run only when it fails:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Script
     - Input
     - Expected result
   * - ``check_targets.tcl``
     - ``DB=build/rge/2_2_grid.odb``
     - ``FAIL top_layers``, no routed net
   * - ``check_targets.tcl``
     - ``SLVT_LIMIT_PCT=4``
     - ``FAIL slvt_share``
   * - ``check_targets.tcl``
     - a database whose clock gates' loads were moved to the gates' own clock nets
     - ``FAIL clock_gating: 0.00% of 28657 flops behind 0 clock gates``
   * - ``check_chains.tcl``
     - ``DB=build/rge/3_place.odb`` (chains not stitched)
     - ``FAIL`` on every chain and ``membership``
   * - ``check_port_clocks.tcl``
     - ``SKEW_LIMIT_PS=5``
     - ``FAIL`` on every group
   * - ``check_ir.tcl``
     - ``BUMPS`` with one bump
     - ``FAIL bumps``, no VSS bump
   * - ``check_floorplan.tcl``
     - a copy of ``flow/settings.tcl`` with ``utilization`` at 0.5943 (run 7's floorplan and placed databases),
       so that the listed ``floorplan_utilization`` has nothing failing under it
     - ``FAIL signoff/pending lists floorplan_utilization, but nothing fails under it``, exit 1 (run on
       commit 127037d)
