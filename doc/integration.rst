Integration
===========

The rge block is delivered as a hard block for the chip's SMB Direct receive path. The chip carries two
instances, one for each network port. Each instance sits between its port's RDMA receive engine, which drives
``rx_`` and takes ``cred_``, the queue manager, which posts buffers on ``buf_``, and the host DMA engine, which
takes ``pay_`` and ``desc_``. The two instances have nothing in common but the supply, and each has its own
clock, reset, test controls and scan ports. The behaviour at the ports is given in Interface and the design in
Specification.

The layout figures in this document come from run 9's final database, which the final stage made from the
routed database of the second ECO round (``build/rge/final.odb`` from ``5_4_eco2.odb``). They are read from the
views and bump files written from that database, from the sign-off run of its layout, deck and timing groups and
from the own checks run on it, as the run record Run 9 gives in section Final database of the second round.
Commit 77cfa18 landed these figures. The outline is 313.200 um by 209.520 um. Run 9 laid out the RTL before the
rate mend of commit 3c70e68, whose deeper queues and skids add 4,747 flops, so its figures are of that
earlier netlist. Run 11 lays out the frozen RTL (``runs/layout_run11.rst``).

This layout is not signed off. Its sign-off run reads setup -149.08 ps at SS, hold -16.59 ps at FF, 46 pins
over the slew limit at SS and a static drop of 3.32% on VSS against the specification's 2.4%. Each of these
stands with its cause among the open items in ``signoff/pending``. The run's clocks, routing, macros, sdc,
constrained and exceptions checks had not reported when its figures were landed, and its function and logic
groups were not run on this database, so no figure here comes from them. Where a figure was not measured on
run 9, the text says so.

Clocks
------

``clk`` is the core clock at 943 ps (1.06 GHz). ``scan_clk`` is the scan shift clock at 10 ns (100 MHz) and is
used only while ``test_mode`` is 1. Inside the block ``rge_clock_mux`` selects one of them for the single clock
tree, so no path crosses between them. In the netlist of run 9's final database the mux is an AO21 cell at the
root of the tree, which passes ``clk`` while ``test_mode`` is 0 and takes ``scan_clk`` from an AND2 cell enabled
by ``test_mode``. Every register that meets a port is clocked by that tree, and the ports of each interface
are timed against ``clk`` in the ``func`` mode and against ``scan_clk`` in the ``shift`` mode.

The timing models carry the insertion delay of the routed tree from the ``clk`` pin to the registers, and the
top must balance its own tree to it. In the models of run 9's final database the ``clk`` pin loads its driver
with 22.3 fF at SS and 22.5 fF at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest insertion delay (ps)
     - Longest insertion delay (ps)
   * - SS
     - 373.7
     - 446.3
   * - TT
     - 286.0
     - 342.3
   * - FF
     - 235.5
     - 284.0

These are the rising-edge clock tree paths of the models written from run 9's final database. On that database
the own port clock check passes at SS and FF. The largest skew among one interface's registers is 38.5 ps at
SS, in the scan group, against a limit of 47.2 ps. Sign-off's clocks check did not report on it, so the block
has no sign-off skew figure for run 9.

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
instance can be reset alone, and a reset of one instance does not disturb the other. The four-state reset
simulation passes on the netlist of run 9's final database.

Ports and timing budgets
------------------------

A budget is the delay outside the block in the named direction, counted from the mean clock arrival at the
block's registers. Each interface's return signal (``tready`` or ``ready``) has the same budget as its data,
and the minimum outside delay is 0 in both modes. Edges and pin counts are those of the abstract of run 9's
final database.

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
edges on M5. In run 9's abstract the ``rx_`` pins are spread from y 92.4 um to 121.0 um of the west edge and
the ``pay_`` pins from y 88.5 um to 120.8 um of the east edge. Each instance should be placed with its west edge
toward its RDMA receive engine and its east edge toward the host DMA engine.

The table gives the arcs of the models of run 9's final database at each interface, relative to the rising
edge at the ``clk`` pin, with the clock-to-output at an output load of 4 fF. The check values do not depend on
the input slew. A setup value below 0 means that data may arrive after the edge at the pin, because the
registers are clocked one insertion delay later.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 25 25

   * - Interface
     - Setup at SS, largest (ps)
     - Hold at FF, largest (ps)
     - Clock-to-output at SS (ps)
     - Clock-to-output at FF (ps)
   * - ``rx_``
     - -177.7
     - 209.4
     - 611.6
     - 359.9
   * - ``buf_``
     - -217.7
     - 209.0
     - 700.0
     - 415.1
   * - ``pay_``
     - +1.3
     - 198.7
     - 622.5
     - 360.1
   * - ``desc_``
     - -67.6
     - 200.4
     - 694.8
     - 394.3
   * - ``cred_``
     - -20.7
     - 157.4
     - 743.1
     - 431.5
   * - scan
     - -198.5
     - 207.9
     - 691.9
     - 418.5

A model holds the latest clock-to-output only. In the read-back of run 9's views the flat block's earliest
clock-to-output comes up to 33.6 ps sooner at SS, 21.8 ps at TT and 16.2 ps at FF (see Hand-off views).

Posted buffers
--------------

Nothing inside the block can wait for a page buffer, so admission holds ``rx_tready`` low while the block holds
fewer than ``POST_RESERVE`` buffers that no page has taken. ``POST_RESERVE`` depends on ``RESIDUE_ENTRIES``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``RESIDUE_ENTRIES``
     - ``POST_RESERVE``
     - Buffers posted and not returned, at most
   * - 4 (default)
     - 86
     - 214
   * - 8
     - 94
     - 222
   * - 12
     - 102
     - 230
   * - n
     - 2 x n + 78
     - 2 x n + 206

Each connection with a WRITE page open keeps one more buffer until that page's ``PAGE`` descriptor. The queue
manager must therefore keep ``POST_RESERVE`` buffers, plus one for each such connection, posted and not yet
returned in a ``PAGE`` descriptor (at most ``POST_RESERVE`` + 128), or offer a buffer whenever ``buf_tready`` is
high. Traffic flows without gaps only with more buffers posted, since every page that a WRITE touches consumes one
buffer. The block holds up to 258 buffers, and ``buf_tready`` is low while it holds that many. A buffer whose
address is not 4 KiB aligned or has bits above 51 set is discarded and reported, as given in Interface.

Throughput
----------

One beat per cycle is 271.5 Gb/s at 943 ps, and the exact conditions under which the block accepts it are given
in Interface, section Throughput. For the chip they mean:

* ``pay_tready``, ``desc_tready`` and ``cred_ready`` are high, or are low only briefly, so that the staging
  buffer, descriptor queue and credit queue do not fill.
* The queue manager keeps more buffers posted and not yet returned than ``POST_RESERVE`` (86 at the default)
  plus one for each connection with a WRITE page open (see Posted buffers).
* Software assigns the context slots so that busy connections alternate in slot bit 0. Every change of
  connection between slots of equal bit 0 needs a read and a write of one single-port context RAM, so such
  changes run at one per two cycles on average, in bursts of at most two (Interface, section Throughput).
* No more than ``RESIDUE_ENTRIES`` (4 by default) connections hold a partial line at one time, or each further
  spill costs one cycle.
* Bursts of descriptors and of page openings stay within the limits of Interface, section Throughput (n + 4
  descriptors and n + 5 page openings in any n consecutive message lines).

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

Every flop is a scan flop in one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. In run 9's final database
the chains hold 3,205 or 3,206 flops, 51,282 in all, and take 3,206 shifts of ``scan_clk`` (32.1 us) to load.
The chain check and the scan shift simulation pass on that database and its netlist. On the stitched placement of
the current netlist (runs 12 and 13) they hold 3,501 or 3,502 flops, 56,029 in all (35.0 us), and the chain check
passes there; no final database of it exists yet. The scan flops have only
an inverted output, so each stage inverts. A bit shifted into ``scan_in[i]`` leaves ``scan_out[i]`` after as many
shifts as the chain is long, inverted when that length is odd. The stitch stage writes the length and the first
and last flop of each chain to ``build/rge/reports/scan_chains.txt``, which the ATPG set-up takes as its chain
definition. The SRAM macros are not on the chains, and their output registers are.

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
straps of its own net. In run 9's abstract those straps are 2.0 um wide on a 5 um pitch for each net, so three
lie under each pad.

On run 9's final database the die is 313.200 um by 209.520 um and the array is 6 by 4, with 12 bumps on each
rail and bump A1 centred at x 31.600 um, y 29.760 um. ``signoff/rge_bumps.txt`` gives each bump's name, rail,
centre and pad size, and ``signoff/rge_power.toml`` the feed points on the M9 straps under each pad that
sign-off uses (12 under each bump, 144 on each rail). Both are written by ``scripts/bumps.tcl``. ``make bumps``
on run 9's final database wrote them again, identical to the committed copies.

In that database M8 and M9 carry only the supply straps (own targets check). Sign-off's routing check, which
also holds signal nets to M7, did not report on it.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Figure
     - Value
     - Source
   * - Power of the power virus
     - 176.2 mW, 107.1 mW of it in the 13 SRAM macros
     - Sign-off power check, run 9 final database
   * - Supply current at 0.7 V
     - 252 mA on each rail, 21.0 mA for each bump
     - From the power above
   * - Static drop at the power virus' power
     - VDD 1.54% (10.8 mV), passes. VSS 3.32% (23.2 mV), fails. Limit 2.4%
     - Sign-off drop check, run 9 final database
   * - Static drop at 1.25 times that power (220.3 mW, 133.9 mW in the macros), each rail fed at its own bumps
     - VDD 1.81%, passes. VSS 3.57%, fails. Limit 3%
     - Own check by rail, run 9 final database
   * - Planned power of the power virus
     - 86 mW
     - Specification, Power, for the planned 10,000 flops

Of the macros' 107.1 mW, 56.1 mW is the power of their Liberty views and 51.0 mW the figures for each macro that
the sign-off configuration adds.

The block's static drop is its own part of the chip's drop budget, measured from its bumps to its cells, and the
drop of the package and of the chip's bump feed adds to it. On run 9's final database VDD meets both limits and
VSS fails both. The worst VSS drop lies at ``clkmacro_7`` (x 5.6 um, y 34.6 um) in the south-west corner, where
the state RAMs and their clock buffers stand between bumps. The hot-spot straps over the register files lower
the drop. Without them the own check by rail reads 3.42% on VDD and 4.81% on VSS on the same database. The run
record Run 9 shows the maps of both grids on one colour scale.

Hand-off views
--------------

``make views`` builds the views below from the final routed database into ``build/rge/views``. How each is made
and checked is given in the document Hand-off views. The views of run 9's final database were written and read
back as the table gives, and their view check passed.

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
     - ``read_spef`` on the netlist, no driver without parasitics has a load. How many drivers lack parasitics
       was not recorded for run 9
   * - Constraints
     - ``rge_func.sdc``, ``rge_shift.sdc``, ``rge_func_views.sdc``
     - ``read_sdc`` on the netlist, each in a mode of its own, without a warning. Sign-off's sdc, constrained
       and exceptions checks did not report on run 9's final database
   * - Timing models
     - ``rge_ss.lib``, ``rge_tt.lib``, ``rge_ff.lib``
     - ``read_liberty`` without a warning, 383 setup, 382 hold and 509 clock-to-output arcs each, each corner
       faster than the next slower one at every output, and compared with the flat block below
   * - Bump assignment
     - ``signoff/rge_bumps.txt``
     - Written again by ``make bumps`` from run 9's final database, identical to the committed copy

Each model was instantiated in a generated top in OpenROAD, from ``rge.lef`` and its Liberty, and compared port
by port with the flat final netlist and its SPEF in OpenSTA, at the same corner and constraints, an input slew of
25 ps and an output load of 4 fF. The limit is 10 ps. The run record View read-back gives the details in
section Run 9's final database.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output, latest (ps)
     - Clock-to-output, earliest (ps)
   * - SS
     - -8.34
     - +8.35
     - -1.92
     - +33.64
   * - TT
     - -8.33
     - +8.35
     - -1.49
     - +21.83
   * - FF
     - -7.52
     - +7.53
     - -1.15
     - +16.15

Each entry is the largest difference over the ports, model less flat block, on run 9's final database. The
checks and the latest clock-to-output are within the limit. The earliest clock-to-output exceeds it at every
corner (at SS on 509 ports, worst at ``cred_valid``), because a model holds the latest clock-to-output only and
the top takes it for hold as well. Until the models carry an early arc, hold at the top's registers that the
block's outputs feed must keep a margin of 34 ps at SS, 22 ps at TT and 17 ps at FF, or be timed flat with
``rge.v``, ``rge.spef`` and the constraints. On run 5's layout the two sides agreed within 0.9 ps at an input
slew of 0, which is how the models are written, so the other differences were taken to be the models' lack of
slew dependence. That comparison was not repeated on run 9.

``rst_n`` is bounded in ``func`` by ``set_max_delay`` without clock latency, which a Liberty arc cannot carry.
Its setup arc counts the clock latency instead, so the top must bound the path to ``rst_n`` itself. In the
sign-off run of run 9's final database the bound leaves 782.8 ps at SS, so the path inside the block takes
160.2 ps of the period.

SRAM models
-----------

The SRAM macros have typical timing and power views only. Sign-off derates their delays by 10% at every corner,
and these results of run 9's final database rest on them and are estimates:

* the power, of which the SRAMs draw 107.1 of 176.2 mW, and the supply current
* the static drop, at 1.0 and at 1.25 times the power virus' power
* the block's internal setup and hold at the SRAM pins, among them the worst setup endpoint of sign-off
  (``wdata_in`` of ``u_desc_ram_0``, -149.08 ps at SS)
* the planned 86 mW

Sign-off's macros check did not report on run 9's final database. On run 5's layout the worst path at every
port, for setup and for hold, ran between the port and a flop and passed through no SRAM. That was not read
again on run 9, so whether the port figures of this document rest on the SRAM views is not known for run 9.
