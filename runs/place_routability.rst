Routability-driven global placement
===================================

Run 3 of ``place_first.rst`` used routability-driven and timing-driven global placement. The placer
inflated the cells in crowded bins and never reached its congestion target::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1014] Final placement area: 22087.20 (+12.83%)

The same scan database was then placed with timing-driven placement alone, and both placed databases
were routed globally on M2 to M7 with the platform's layer adjustment of 0.25. Neither overflowed,
and the spread placement only cost wire and slack.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Run time
     - WNS (ps)
     - TNS (ps)
     - Global route wire (um)
     - Global route usage
     - Overflow
   * - Routability and timing
     - 1,239 s
     - -24.4
     - -87.3
     - 1,487,261
     - 35.2%
     - 0
   * - Timing only
     - 1,093 s
     - -4.2
     - -7.0
     - 1,029,930
     - 23.3%
     - 0

The flow now places for timing alone. Run 4, the flow's own run of the same netlist with the changed
script, gave the same figures as the trial, cell for cell (116,736 cells, WNS -4.2 ps, TNS -7.0 ps).
The three failing endpoints are two bits of the reassembly state row (``u_reassembly.s4_row[15]`` and
``[16]``, 21 and 22 levels, from a flop that synthesis left unnamed) and one in the splitter
(``u_splitter.page_line_first[5]``, -0.2 ps). The global routes were a trial outside the flow and used the
stock adjustment, and the congestion of the middle band has still to be judged by detailed routing.
