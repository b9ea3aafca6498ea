Integration
===========

The rge block is delivered as a hard block for the chip's SMB Direct receive path. The chip carries two
instances, one for each network port. Each instance sits between its port's RDMA receive engine, which drives
``rx_`` and takes ``cred_``, the queue manager, which posts buffers on ``buf_``, and the host DMA engine, which
takes ``pay_`` and ``desc_``. The two instances have nothing in common but the supply, and each has its own
clock, reset, test controls and scan ports. The behaviour at the ports is given in Interface and the design in
Specification.

The layout figures in this document come from one older layout: run 5 with its second global and detailed
routing, as listed in Runs and described in the run record Second routing, with the power and drop figures of
the record First whole sign-off runs on the same layout. That layout still has the floorplan's outline of
277.776 um by 185.760 um and no timing repair after the clock tree. Every such figure will be replaced by the
figure of the final layout, whose outline is fixed at 313.200 um by 209.520 um.

Clocks
------

``clk`` is the core clock at 943 ps (1.06 GHz). ``scan_clk`` is the scan shift clock at 10 ns (100 MHz) and is
used only while ``test_mode`` is 1. Inside the block ``rge_clock_mux`` selects one of them for the single clock
tree, so no path crosses between them. The mux is one AO21 cell at the root of the tree, with ``clk`` passing
while ``test_mode`` is 0. Every register that meets a port is clocked by that tree, and the ports of each
interface are timed against ``clk`` in the ``func`` mode and against ``scan_clk`` in the ``shift`` mode.

The timing models carry the insertion delay of the routed tree from the ``clk`` pin to the registers, and the
top must balance its own tree to it. The ``clk`` pin loads its driver with 24.4 fF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest insertion delay (ps)
     - Longest insertion delay (ps)
   * - SS
     - 374.5
     - 508.1
   * - TT
     - 283.4
     - 388.9
   * - FF
     - 230.2
     - 323.6

These are the rising-edge clock tree paths of the models written from the run 5 layout.

Reset
-----

``rst_n`` is active low and may be asserted and released asynchronously to ``clk``. ``clk`` must run while it is
low. The sequence is:

1. Drive ``rst_n`` low for at least 8 cycles of ``clk``.
2. Release ``rst_n``. The block clears its state memories for 128 cycles after the reset ends.
3. Offer traffic in the first cycle in which ``rx_tready`` or ``buf_tready`` is high.

The block enables no connection by itself after reset. Connections are enabled by configuration packets on
connection 255 of ``rx_``, so the chip must route those packets from its control path into the RDMA receive
engine's stream. A configuration packet is executed only after every queued credit return has been taken on
``cred_``, so the transmit side must keep taking returns while software enables or disables connections. Each
instance can be reset alone, and a reset of one instance does not disturb the other.

Ports and timing budgets
------------------------

A budget is the delay outside the block in the named direction, counted from the mean clock arrival at the
block's registers. Each interface's return signal (``tready`` or ``ready``) has the same budget as its data, and
the minimum outside delay is 0 in both modes.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 46 24

   * - Prefix
     - Edge
     - Pins
     - Signals
     - Budget in ``func``
   * - ``rx_``
     - west
     - 299
     - ``tdata[255:0]``, ``tkeep[31:0]``, ``tlast``, ``tuser[7:0]``, ``tvalid``, ``tready``
     - 360 ps, both directions
   * - ``buf_``
     - north
     - 66
     - ``tdata[63:0]``, ``tvalid``, ``tready``
     - 470 ps, both directions
   * - ``pay_``
     - east
     - 338
     - ``tdata[255:0]``, ``tkeep[31:0]``, ``tuser[46:0]``, ``tlast``, ``tvalid``, ``tready``
     - 400 ps, both directions
   * - ``desc_``
     - north
     - 130
     - ``tdata[127:0]``, ``tvalid``, ``tready``
     - 470 ps, both directions
   * - ``cred_``
     - north
     - 34
     - ``data[31:0]``, ``valid``, ``ready``
     - 425 ps, both directions
   * - scan
     - south
     - 32
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 470 ps against ``clk``
   * - reset
     - south
     - 1
     - ``rst_n``
     - asynchronous, no budget
   * - other
     - south
     - 4
     - ``clk``, ``scan_clk``, ``test_mode``, ``scan_en``
     - driver and load only

In ``shift`` every port has 2.0 ns outside against ``scan_clk``. In ``func``, ``test_mode`` and ``scan_en`` are
held at 0 by case analysis. ``rst_n`` is asynchronous and reaches only the first synchronizer stage, so inside
the block it is bounded to one period of ``clk`` and has no hold check. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in both modes. Every input ends at a register and every output
comes from one, so no combinational path crosses the block. ``cred_data[15:8]``
are constant (credits returned, always 1). The 360 ps of ``rx_`` assume that the RDMA receive engine is placed
next to the block's west edge.

Pin sides follow the data flow. The pins on the west and east edges are on M4, those on the north and south
edges on M5. The ``rx_`` and ``pay_`` pins are spread along the middle of their edges. Each instance should be
placed with its west edge toward its RDMA receive engine and its east edge toward the host DMA engine.

The table gives the models' arcs at each interface, relative to the rising edge at the ``clk`` pin, at an input
slew of 25 ps and an output load of 4 fF. A setup value below 0 means that data may arrive after the edge at
the pin, because the registers are clocked one insertion delay later. The earliest clock-to-output is that of
the flat block, since the models hold the latest only (see Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 25 25

   * - Interface
     - Setup at SS, largest (ps)
     - Hold at FF, largest (ps)
     - Clock-to-output at SS, latest (ps)
     - Clock-to-output at FF, earliest, flat (ps)
   * - ``rx_``
     - -274.2
     - 239.0
     - 643.5
     - 361.6
   * - ``buf_``
     - -245.1
     - 226.3
     - 632.7
     - 362.0
   * - ``pay_``
     - -23.2
     - 222.4
     - 650.8
     - 312.4
   * - ``desc_``
     - -166.2
     - 217.5
     - 652.5
     - 308.2
   * - ``cred_``
     - -81.5
     - 200.1
     - 669.1
     - 338.2
   * - scan
     - -207.4
     - 235.9
     - 738.4
     - 326.0

The figures are those of the read-back of the run 5 layout's models.

Posted buffers
--------------

Nothing inside the block can wait for a page buffer, so admission holds ``rx_tready`` low while the block holds
fewer than ``POST_RESERVE`` buffers. ``POST_RESERVE`` is 86. The queue manager must therefore keep at least 86
buffers posted for traffic to flow, and more than that for traffic to flow without gaps, since every page that a
WRITE touches consumes one buffer. The block holds up to 258 buffers, and ``buf_tready`` is low while it holds
that many. A buffer whose address is not 4 KiB aligned or has bits above 51 set is discarded and reported, as
given in Interface.

Throughput
----------

One beat per cycle is 271.5 Gb/s at 943 ps, and the exact conditions under which the block accepts it are given
in Interface, section Throughput. For the chip they mean:

* ``pay_tready``, ``desc_tready`` and ``cred_ready`` are high, or are low only briefly, so that the staging
  buffer, descriptor queue and credit queue do not fill.
* The queue manager keeps more than 86 buffers posted.
* Software assigns the context slots so that connections that send many one-beat fragments alternate in slot
  bit 0, because one-beat fragments of different connections on slots of equal bit 0 run at one per two cycles.
* No more than ``RESIDUE_ENTRIES`` (4 by default) connections hold a partial line at one time, or each further
  spill costs one cycle.

Test mode
---------

The block has no TAP controller of its own. ``test_mode`` and ``scan_en`` come from the chip's IEEE 1149.1 TAP
controller, for example from bits of a test data register, and are static within a mode. In the functional mode
both are 0, and in shift both are 1. ``scan_en`` falls for the capture cycles of a scan test, which run on
``scan_clk``.

To enter test mode, stop ``scan_clk`` low and raise ``test_mode``. The switch of the clock mux may give one short
clock pulse, which does no harm because the flops are loaded by the first shift.

To leave test mode:

1. Drive ``rst_n`` low with ``scan_en`` at 0 and ``scan_clk`` stopped low.
2. Lower ``test_mode`` while ``rst_n`` is low.
3. Keep ``rst_n`` low for at least 8 cycles of ``clk`` after the fall of ``test_mode``, then release it.

``rst_n`` must be low across the fall of ``test_mode``, because the reset synchronizer is bypassed in test mode
and its flops hold shifted data until a full reset has passed through them.

Scan chains
-----------

Every flop is a scan flop in one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. In the final database of
run 5 the chains hold 1,791 flops (chains 0, 2, 6 and 13) or 1,792 flops (the others), 28,668 in all, and take
1,792 shifts of ``scan_clk`` (17.9 us) to load. The scan flops have only an inverted output, so each stage
inverts. A bit shifted into ``scan_in[i]`` leaves ``scan_out[i]`` after as many shifts as the chain is long,
inverted when that length is odd. The stitch stage writes the length and the first and last flop of each chain to
``build/rge/reports/scan_chains.txt``, which the ATPG set-up takes as its chain definition. The SRAM macros are
not on the chains, and their output registers are.

In the functional mode ``scan_out`` shows the last flop of each chain, which is a data register, so it carries
no meaning there and may be unknown after reset.

Supply and bumps
----------------

The block is fed by its own bump array at 50 um pitch over it, VDD and VSS alternating in a checkerboard and
landing on the block's M9 straps. The nominal supply is 0.7 V. M8 and M9 are used by the block's grid only,
and the chip must not route signals over the block on them.

The array is centred on the die. With the block origin at the die's south-west corner, which is also the origin
of the abstract, the bump of row ``j`` and column ``i`` (both from 0) stands at
x = (W - 50 (columns - 1)) / 2 + 50 i and y = (H - 50 (rows - 1)) / 2 + 50 j, for a die of W by H. Bump A1
(row 0, column 0) is VDD, and a bump is VDD where row and column add up to an even number. Rows are lettered A
to D from south to north and columns numbered 1 to 6 from west to east. Each pad is 16 um wide and lies over the M9
straps of its own net. On the run 5 layout those were 1.6 um wide and repeated every 8 um, two under a pad; the
grid of the fixed outline has M9 straps 2.0 um wide on a 5 um pitch for each net, three under a pad.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Array
     - Bump A1 centre (um)
   * - Run 5 layout
     - 277.776 by 185.760
     - 6 by 4, 12 on each rail
     - 13.888, 17.880
   * - Fixed outline
     - 313.200 by 209.520
     - 6 by 4, 12 on each rail
     - 31.600, 29.760

``signoff/rge_bumps.txt`` gives each bump's name, rail, centre and pad size, and ``signoff/rge_power.toml`` the
feed points on the M9 straps under each pad that sign-off uses. Both are written by ``scripts/bumps.tcl`` from
the grid database, and ``make bumps`` writes them again and compares them with the committed copies. The
committed copies are those of the fixed outline's grid database (12 feed points under each bump, 144 on each
rail).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Figure
     - Value
     - Source
   * - Power of the power virus
     - 156.5 mW, 107.4 mW of it in the SRAMs
     - Sign-off power check, run 5 layout
   * - Supply current at 0.7 V
     - 224 mA on each rail, 18.6 mA for each bump
     - From the power above
   * - Static drop at the power virus' power
     - 4.05% on VDD, 5.45% on VSS (limit 2.4%)
     - Sign-off drop check, run 5 layout
   * - Static drop at 1.25 times that power, each rail fed at its own bumps
     - 4.55% on VDD, 5.89% on VSS (limit 3%)
     - Own check by rail, run 5 layout
   * - Planned power of the power virus
     - 86 mW
     - Specification, Power, for the planned 10,000 flops

The block's static drop is its own part of the chip's drop budget, measured from its bumps to its cells, and the
drop of the package and of the chip's bump feed adds to it. The drop limit is not met on the run 5 layout,
whose state RAMs stand in the south-west corner between bumps.

Hand-off views
--------------

``make views`` builds the views below from the final routed database into ``build/rge/views``. How each is made
and checked is given in the document Hand-off views. The views of the run 5 layout were written and read back as
the table gives.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Read back
   * - GDS
     - ``rge.gds``
     - Present, not read back. The SRAM macros are empty cells
   * - Abstract
     - ``rge.lef``
     - ``read_lef`` in OpenROAD: 904 signal pins on their edges and layers, ``VDD`` and ``VSS`` on M9,
       obstructions over the whole block on M1 to M9
   * - Netlist
     - ``rge.v``
     - ``read_verilog`` and ``link_design`` in OpenROAD, no physical-only cell
   * - Parasitics
     - ``rge.spef``
     - ``read_spef`` on the netlist: 2,193 drivers without parasitics, all without a load, the same as the flat
       final netlist with the flow's SPEF
   * - Constraints
     - ``rge_func.sdc``, ``rge_shift.sdc``, ``rge_func_views.sdc``
     - ``read_sdc`` on the netlist, each in a mode of its own, without a warning
   * - Timing models
     - ``rge_ss.lib``, ``rge_tt.lib``, ``rge_ff.lib``
     - ``read_liberty`` without a warning, 383 setup, 382 hold and 509 clock-to-output arcs each, each corner
       faster than the next slower one at every output, and compared with the flat block below
   * - Bump assignment
     - ``signoff/rge_bumps.txt``
     - Committed from the fixed outline's grid database and centred on that outline. ``make bumps`` has not
       yet been run on a final database of the fixed outline

Each model was instantiated in a generated top in OpenROAD, from ``rge.lef`` and its Liberty, and compared port
by port with the flat final netlist and its SPEF in OpenSTA, at the same corner and constraints, an input slew of
25 ps and an output load of 4 fF. The limit is 10 ps. The run record View read-back gives the details.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output, latest (ps)
     - Clock-to-output, earliest (ps)
   * - SS
     - -4.4
     - +4.0
     - -5.7
     - +23.2
   * - TT
     - -5.4
     - +5.4
     - -4.3
     - +15.5
   * - FF
     - -5.5
     - +5.5
     - -3.0
     - +11.9

Each entry is the largest difference over the ports, model less flat block. The checks and the latest
clock-to-output are within the limit. At an input slew of 0, which is how the models are written, they agree
within 0.9 ps, so the differences above are the models' lack of slew dependence. The earliest clock-to-output
exceeds the limit, because a model holds the latest clock-to-output only and the top takes it for hold as well.
Until the models carry an early arc, hold at the top's registers that the block's outputs feed must keep a
margin of 24 ps at SS, 16 ps at TT and 12 ps at FF, or be timed flat with ``rge.v``, ``rge.spef`` and the
constraints.

``rst_n`` is bounded in ``func`` by ``set_max_delay`` without clock latency, which a Liberty arc cannot carry.
Its setup arc counts the clock latency instead, so the top must bound the path to ``rst_n`` itself. Inside the
block the path takes 150 ps at SS, which leaves 793 ps of the period to the pin.

SRAM models
-----------

The SRAM macros have typical timing and power views only. Sign-off derates their delays by 10% at every corner,
and these results rest on them and are estimates:

* the power, of which the SRAMs draw 107.4 of 156.5 mW, and the supply current
* the static drop, at 1.0 and at 1.25 times the power virus' power
* the block's internal setup and hold at the SRAM pins, and the planned 86 mW

The worst path at every port, for setup and for hold, runs between the port and a flop and passes through no
SRAM, so the port figures of this document do not rest on the SRAM views.
