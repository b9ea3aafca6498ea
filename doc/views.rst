Hand-off views
--------------

The chip takes the rge block as a hard macro, described by the views below. Every view is written from the
final routed database by ``make views`` into ``build/rge/views``, and each is made in an OpenROAD session of
its own on three threads. A view is written again only when the contents of its inputs change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``rge.gds``
     - The flow's final GDS, copied unchanged.
   * - ``rge.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``: the outline, the signal pins on M4 (west and
       east edges) and M5 (north and south edges), and ``VDD`` and ``VSS`` on the M9 straps.
   * - ``rge.v``
     - Netlist from ``write_verilog``, without taps, fill and decap cells.
   * - ``rge.spef``
     - Parasitics from ``extract_parasitics`` with the platform's extraction rules, written by ``write_spef``.
   * - ``rge_ss.lib``, ``rge_tt.lib``, ``rge_ff.lib``
     - Timing models from ``write_timing_model``, one for each corner.
   * - ``rge_func.sdc``, ``rge_shift.sdc``
     - The constraints of the ``func`` and ``shift`` modes, copied unchanged.
   * - ``rge_func_views.sdc``
     - The ``func`` constraints without their ``set_driving_cell`` and ``set_load`` lines, from which the timing
       models are made.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that holds only its own corner's cell libraries (SS, TT or FF, in LVT, RVT
and SLVT), so that a fast model cannot take the slow corner's clock-to-output delays. The SRAM macros have a
typical view only, which is loaded at every corner. The session reads ``rge.spef``, sets
``::clock_tree_built``, reads ``rge_func_views.sdc`` and propagates the clocks, so the arcs include the
insertion delay of the routed clock tree. The top must balance its own tree to that latency.

Two kinds of constraint are left out of ``rge_func_views.sdc``, and the model session stops if either is
present:

* ``set_driving_cell``, because ``write_timing_model`` adds the driving cell's delay to every arc that starts
  at an input, and at the clock port that adds it to every clock-to-output and check arc.
* ``set_load``, because a load read after the parasitics stays in the timing although ``write_timing_model``
  sets it aside. An output's load was then counted twice, once in the arc's delay and again on the table's load
  axis, and an input's load was added to its pin capacitance. With the 4 fF of the constraints, the SS
  clock-to-output came out 9 to 13 ps late and every input pin 4 fF too heavy.

Input and output delays and timing derates are set aside by ``write_timing_model`` itself. The models therefore
carry neither the 5% on-chip variation derates nor the 10% on the SRAMs, and the top applies its own. Clock
uncertainty is not part of an arc either.

Each model has, against the rising edge of ``clk``, a setup and a hold check at every data input, a setup check
at ``rst_n`` and a clock-to-output arc at every output, as the table below gives. The check values are scalars,
and the clock-to-output tables are indexed by the load on the output alone.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Arcs
     - Reason
   * - Data inputs, ``scan_in``
     - setup, hold
     -
   * - ``rst_n``
     - setup
     - Its hold check is a false path in ``func``
   * - Outputs but ``cred_data[15:8]``
     - clock-to-output
     -
   * - ``cred_data[15:8]``
     - none
     - Constant (credits returned, always 1)
   * - ``clk``
     - clock tree path
     - Minimum and maximum insertion delay
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - none
     - Held or unused in ``func``

ASAP7 has one set of extraction rules, so one SPEF serves all three corners.

Limitations
~~~~~~~~~~~

* The models describe the ``func`` mode only. ``test_mode`` and ``scan_en`` are held at 0 there, so
  ``scan_clk`` is no clock in the models and shift timing is not modelled. Scan shift at the top must be timed
  flat, with ``rge.v``, ``rge.spef`` and ``rge_shift.sdc``.
* A clock-to-output arc holds the latest arrival only, and the top uses it for hold as well. The flat block's
  earliest arrival is lower, because the cell libraries give every input pin a capacitance range and the
  earliest arrival is timed at its low end, with the smaller slews that follow, along the clock tree and the
  output path. Hold at the top's registers that the block's outputs feed is therefore optimistic by the amounts
  that Read-back gives.

  The top's own early derate does not cover this. The block's constraints derate cell and net delays by 0.95
  early, and a top that applies the same to the model's arcs shortens the latest arc by 5%. Timed flat, the
  top would apply that derate to the block's own cells and wires too, so the flat earliest arrival shrinks by
  the same factor: the gap between the two stays at 0.95 times the gap without derates that Read-back gives.
  Read-back therefore compares without derates on either side, and the row stays in the open items
  with its figure. A top that wants the model's hold to be safe must add the gap per corner, for example as
  ``set_timing_derate -early`` on the model's cell, with the factor taken from Read-back.
* ``rst_n`` is bounded in ``func`` by ``set_max_delay -ignore_clock_latency``, which a Liberty arc cannot carry.
  Its setup arc counts the clock latency instead, and the top must bound ``rst_n`` itself.
* The check values do not depend on the input slew, nor the clock-to-output on the slew at ``clk``.
* The netlist has no supply ports or supply connections.
* The models list ``VDD`` and ``VSS`` as input pins without arcs, because ``write_timing_model`` writes every
  port of the block as a pin.
* The abstract holds no antenna data for its pins. Nets of the top that end on the block's pins are not
  protected by the top's antenna check.
* Because of ``-bloat_occupied_layers``, the abstract blocks every layer from M1 to M9 over the whole block,
  so the top routes no signals across it. The M9 obstruction also covers the ``VDD`` and ``VSS`` pins.
* The GDS holds the SRAM macros as empty cells, as the flow streams them.
* A placed database has no wires to extract. Trial views of such a database are written with
  ``VIEWS_PARASITICS=placement``, which writes the placement estimate of the flow as the SPEF, and
  ``FINAL_DB`` naming the database.

Check
~~~~~

``make views`` ends with a check that reads the views back, in one OpenROAD session on three threads. It reports
every fault below and fails if there is one:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Condition
   * - any
     - The file is missing or empty.
   * - ``rge.lef``
     - Read by ``read_lef``: a signal pin lies off the edge that the floorplan gives its port or off that edge's
       layer (M4 west and east, M5 north and south), a supply pin has a shape outside M9, a kind of pin
       (signal, power, ground) is absent, or a routing layer from M1 to M7 has no obstruction over the whole
       outline.
   * - ``rge.v``
     - More or less than one module ``rge``, or a tap, fill or decap cell. The netlist is then read by
       ``read_verilog`` and linked, and the views below are read onto it.
   * - ``rge.spef``
     - Read by ``read_spef``: a driver without parasitics has a load. The drivers without parasitics are the
       unconnected outputs of the clock tree's dummy loads and the unread SRAM outputs, 2,193 of them on the
       run 5 layout, which the final netlist with the flow's SPEF reports as well.
   * - ``*.sdc``
     - Read by ``read_sdc`` into a mode of its own: an error or a warning.
   * - ``rge_*.lib``
     - Read by ``read_liberty``: an error or a warning, a port of the netlist without a pin, a pin that is no
       port, or an arc other than setup and hold at an input, clock-to-output at an output and the clock tree
       path at ``clk``. Across the three models, a clock-to-output that is not below the next slower corner's.

``make views-check-bad`` runs the check on copies of the views with one fault each and passes only when the
check fails on every copy for the fault that was put in: a missing and an empty model, a signal pin on M3, a
supply pin on M8, a pin moved 0.5 um off its edge, the M5 obstruction removed, a tap cell in the netlist, one
net's parasitics removed, an SDC that names a port that does not exist, a model without the pin ``rx_tvalid``,
and an FF model that is a copy of the SS model.

Read-back
~~~~~~~~~

``make views-readback`` compares each corner's model with the flat block, port by port, and writes its tables
and reports into ``build/rge/readback``. At each corner:

* ``scripts/views_readback.tcl`` writes a top, ``rge_readback.v``, with one port for every signal pin of
  ``rge.lef`` and one instance of the block, and times it in OpenROAD with ``rge.lef`` and ``rge_<corner>.lib``.
* The same script times the flat block in OpenSTA: ``final.v`` with the corner's cell libraries and
  ``final.spef``.

Both sides read ``rge_func_views.sdc`` and are then timed as the model was made: clocks propagated, derates and
uncertainty removed, and every port at 0 against ``clk``. Every input, ``clk`` included, has a slew of 25 ps,
about what the constraints' BUFx4 drivers give at the data inputs at SS, and every output a load of 4 fF, as
in the constraints. From the port slacks the script takes, for each input, the setup value (the period less
the setup slack) and the hold value (the negative hold slack), and for each output the latest and the earliest
clock-to-output. Ports held by case analysis and constant outputs have no figure on either side.
``scripts/views_compare.py`` then compares the figures and fails when a port has a figure on
one side only, or when a difference exceeds 10 ps. The limit is a third of the 28 ps setup uncertainty and
about the 8 ps hold uncertainty, so that a model error that the top cannot see stays within the margin that the
top keeps for its own clock. ``rst_n`` is reported but not held to the limit, for the reason given under
Limitations. ``READBACK_SLEW_PS``, ``READBACK_LOAD_FF`` and ``READBACK_LIMIT_PS`` change the slew, the load
and the limit.

``make views-readback-bad`` reads back an SS model whose setup value at ``buf_tvalid`` is 30 ps later against
the flat figures of the last read-back, and passes only when the read-back fails at that arc.
