View read-back
==============

The views of run 5's final database (the layout of the run record Second routing, scripts of commit 76dcbe8,
RTL of commit 38f02d9) were written again with ``flow/views.tcl`` and ``flow/views.mk`` of commit 642cc2b and
read back with the scripts of commit df72c6a. The flat reference is that database's ``final.v`` with its
``final.spef``. The layout is older than the fixed outline, and these figures will be replaced by those of the
final layout.

Load counted twice
------------------

The first read-back of the views that ``make views`` had written for this layout put the SS clock-to-output 9.4
to 13.2 ps above the flat block at every output, and every input pin 4.0 fF heavier than its net. The model
session reads the SPEF before the constraints, and the ``set_load`` of ``rge_func_views.sdc`` stayed in the
timing although ``write_timing_model`` sets port loads aside: an output's 4 fF went into the arc's delay and
again onto the table's load axis. A model written with the constraints read before the SPEF gave the same tables
as one written without ``set_load``. ``rge_func_views.sdc`` now leaves out ``set_load`` as it leaves out
``set_driving_cell``, and the model session stops if either is present::

   pin("buf_tready")  before  values("635.75427,640.19061,647.98340,662.83459,...")
                      after   values("623.75562,628.19196,635.98474,650.83588,...")
   pin("buf_tvalid")  capacitance 5.5962 before, 1.5962 after

Largest difference of model and flat block at an input slew of 0 and a load of 4 fF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock-to-output, latest, before (ps)
     - after (ps)
     - Clock-to-output, earliest, before (ps)
     - after (ps)
   * - SS
     - +13.16
     - -0.88
     - +40.12
     - +27.92
   * - TT
     - +8.35
     - -0.84
     - +27.02
     - +18.85
   * - FF
     - +5.85
     - -0.81
     - +20.01
     - +14.09

Setup and hold agreed within 0.01 ps before and after.

Read-back
---------

``make views-readback`` at an input slew of 25 ps and a load of 4 fF, limit 10 ps, 1,782 figures at 891 ports
for each corner::

   ss: largest setup -4.42 ps at buf_tdata[15], hold +3.99 ps at rx_tdata[229],
       late -5.67 ps at scan_out[12], early +23.20 ps at cred_valid
   tt: largest setup -5.39 ps at scan_in[13], hold +5.37 ps at buf_tdata[42],
       late -4.26 ps at desc_tdata[15], early +15.46 ps at cred_valid
   ff: largest setup -5.50 ps at scan_in[13], hold +5.54 ps at buf_tdata[55],
       late -3.00 ps at scan_out[12], early +11.86 ps at cred_valid
   FAIL ss: early over 10 ps at 509 ports
   FAIL tt: early over 10 ps at 506 ports
   FAIL ff: early over 10 ps at 5 ports: cred_valid +11.86, scan_out[3] +10.11, scan_out[4] +10.07,
       desc_tdata[63] +10.02, scan_out[9] +10.01
   model read-back FAIL, limit 10 ps

Setup, hold and the latest clock-to-output are within the limit at every corner, and the differences are the
models' lack of slew dependence. The earliest clock-to-output fails: a model holds the latest arrival only, and
the flat block's earliest arrival is timed at the low end of each pin's capacitance range. The target stays
failing until the models carry an early arc. ``rst_n`` differs by 440.6 ps at SS, because its setup arc counts
the clock latency that its ``set_max_delay -ignore_clock_latency`` leaves out. It is reported and not held to
the limit.

The flat reading reported 2,193 drivers without parasitics, as did the view check on ``rge.v`` with
``rge.spef``, all of them without a load.

Bad inputs
----------

``make views-readback-bad`` altered the SS setup arc of ``buf_tvalid`` by 30 ps::

   FAIL ss: setup over 10 ps at 1 port: buf_tvalid +25.99
   the read-back failed on the altered arc, as it must

``make views-check-bad``::

   FAIL .../rge_missing.lib is missing
   FAIL .../rge_empty.lib is empty
   FAIL .../signal_m3.lef: pin pay_tdata[0] (SIGNAL) has shapes on {M3}, not only on {M4}
   FAIL .../supply_m8.lef: pin VDD (POWER) has shapes on {M8}, not only on {M9}
   FAIL .../pin_inside.lef: pin rx_tvalid is on the '' edge, not west
   FAIL .../open_m5.lef: no obstruction over the whole block on M5
   FAIL .../tapped.v: physical-only cell bad_tap (TAPCELL_ASAP7_75t_L)
   FAIL .../unextracted.spef: u_credit.spare_valid$_SDFF_PP0_/QN drives 11 loads and has no parasitics
   FAIL .../misnamed.sdc: 2 warnings when read with the netlist
   FAIL .../rge_ss.lib: no pin for port rx_tvalid
   FAIL clock-to-output of buf_tready is 623.75562 ps at ff, not below tt (461.1196 ps)
   the view check failed on each bad view, as it must

Not checked
-----------

The GDS is not read back. The SDC check reads each file without warnings but does not compare it with the
flow's constraints. The shift mode has no model and was not compared. The flat reference is timed by the same
OpenSTA as the top, so an error common to both would not show. The abstract's M9 obstruction covers the supply
pins, which was not tried at a top.

Run 9's final database
----------------------

``make views`` and ``make views-readback`` on run 9's final database (second ECO round, scripts of commit
aa71855) wrote the views and read them back against that database's ``final.v`` and ``final.spef``. The view
check passed (383 setup, 382 hold and 509 clock-to-output arcs in each model, the faster corners below the
slower ones at every output); the read-back fails on the earliest clock-to-output alone::

   ss: largest setup difference -8.34 ps at scan_in[1], hold +8.35 ps at rx_tdata[233], late -1.92 ps at
       desc_tdata[42], early +33.64 ps at cred_valid
   tt: setup -8.33 ps, hold +8.35 ps, late -1.49 ps, early +21.83 ps at cred_valid
   ff: setup -7.52 ps, hold +7.53 ps, late -1.15 ps, early +16.15 ps at cred_valid
   FAIL ss: early over 10 ps at 509 ports

The gap in the earliest arrival grew from 23.2 ps to 33.6 ps at SS with the larger tree and netlist of the
frozen RTL. The integration notes (Integration, section Hand-off views) now give these figures.
