Second routing
==============

The second routing took the same clock tree database as ``route_first.rst`` (run 5 of ``cts_first.rst``) with
two changes to global routing, made from the first detailed route's violation table.

Clock rule
----------

The first run gave the clock trunk twice the width and twice the spacing on M5 to M7. Twice the width (0.048 um
on M5, 0.064 um on M6 and M7) is not in those layers' width tables, and the first detailed route left 2,002
rect-only, 2,381 spacing and 1,237 short violations on M5 after its first iteration. The rule now doubles the
spacing only, and the rect-only class is gone from the second run.

Layer adjustment
----------------

Most of the first run's violations sat on M2 and M3 (end-of-line keep-out, shorts, spacing), where global routing
had used 50.4% and 55.1% of the reduced resources. M2 and M3 now hold back 30% and 20%, and M4 to M7 keep 12%,
since 25% on M4 had left two overflows at ``u_stage_ram_0``'s pin edge. Global routing still ended without
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              858140        459712           53.57%             0 /  0 /  0
   M3             1404054        812984           57.90%             0 /  0 /  0
   M4             1183869        495201           41.83%             0 /  0 /  0
   Total          6696938       2484814           37.10%             0 /  0 /  0

On the global-routing estimate the worst setup slack is -162.2 ps and the worst hold slack -55.2 ps. The worst
setup path runs from ``u_outq.pay_ready`` through a select net of 85 loads (``place10975``, BUFx10) to the
``pay_tdata`` output registers, and 342 ps of it is the wire to one load. Such a net is what repair_design
splits, and no repair ran after global routing. The worst hold endpoints are the data inputs of
``u_outq.u_stage_ram_3`` at FF, whose clock pin is reached 112 ps after the launching registers.

Detailed routing
----------------

The first start of this run used twelve threads and was killed by the kernel's out-of-memory handler at the
start of its fourth iteration, after 89 minutes, while a clean-checkout CI run had started its simulations beside
it: the router held 27 GB of the machine's 48 GB. It was started again from the same global routing database with
fourteen threads, and the CI processes were marked first for the out-of-memory handler. The violation counts of
the iterations that both starts reached were identical.

.. list-table::
   :header-rows: 1

   * - Iteration
     - First routing (min)
     - First routing violations
     - This routing (min)
     - This routing violations
   * - 0
     - 23
     - 75,420
     - 18
     - 55,375
   * - 1
     - stopped at 70%
     - 42,209 at 70%
     - 21
     - 9,095
   * - 2
     -
     -
     - 16
     - 6,765
   * - 3
     -
     -
     - 9
     - 181
   * - 4 to 6
     -
     -
     - 2
     - 0

Detailed routing took 66 minutes after five minutes of pin access, with a peak of 29 GB. Check_antennas found
nothing (the kit has no antenna rules). The final stage wrote the database, DEF and netlist before extraction, and
the GDS was streamed in under five minutes.

Timing after extraction
-----------------------

The final stage's own analysis, with the extracted SPEF read for each corner, equals the sign-off figures to the
picosecond:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - -218.0
     - -36.8
   * - FF
     - 96.4
     - -44.1

Setup TNS is -114.4 ns and hold TNS -14.3 ns over both corners. The worst setup path is the same select net of
85 loads as on the global-routing estimate, now with a slew of 731 ps at its far pins. No repair ran after the
clock tree stage, so this layout carries the global router's detours without buffering. ``flow/eco.tcl`` is written
for that repair and was run only on the platform's small gcd design so far.

What was not done
-----------------

The ECO stage did not run on this layout. ``make views`` wrote every view from the final database, and only
their presence was checked.
