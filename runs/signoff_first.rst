First whole sign-off runs
=========================

Both runs judged the layout of ``route_second.rst`` (scripts of commit 76dcbe8, RTL of commit 38f02d9) with
``signoff run signoff/rge.toml``, in both modes at SS, TT and FF.

The first run (eight jobs, beside the view sessions) ended ``SIGNOFF FAIL``. Fifteen checks failed only because
their pending rows were from before the layout existed and nothing under them failed any more, so the rows were
removed. Its mutant and rtl proofs were killed for memory (Yosys exit -9, 17 to 20 GB each), which left 23 of 30
and 12 of 20 mutants caught. Two further items were fixed in the configuration: the credit return's constant
field (bits 15:8, always 1) is listed under ``[[allow]]``, and the scan ports got their func budget of 470 ps.

The second run (four jobs, with ``--record``) took 65 minutes and ended::

   SIGNOFF OPEN rge (not signed off): 22 passed; open: size, rtl, ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -218.0 ps at SS (2,822 endpoints), -7.7 ps at TT; hold -36.8 ps at SS, -35.3 ps at TT, -44.1 ps at FF
   * - electrical
     - 3,877 pins over the slew limit at SS, worst 731 ps
   * - clocks
     - clock slew 114 ps at TT on 113 pins (limit 60 ps); skew 110 ps, port skew 69 ps
   * - ir
     - 4.05% on VDD, 5.45% on VSS against 2.4%
   * - size
     - 101,914 logic cells against 100,050
   * - rtl
     - could not run: its read_slang Yosys was killed for memory while own scripts shared the machine
   * - mutants
     - 86.7% of 30, 75.0% of 20 in control
   * - routing, drc, lvs
     - no violation; the deck ran on 107 of the die's 532 windows
   * - power
     - 156.5 mW on the power virus, 107.4 mW of it in the SRAMs

The rtl check was not repeated alone, so its figure on this layout is the first run's (``signoff/pending``).
