Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial netlist with three placeholder units
     - detailed placement failed (DPL-0036)
     - 21.4 at global placement
     - 0
     - not run
     - not run
     - not run
     - 9,495 cells at synthesis
     - place_partial_blockage.rst
   * - Full netlist, run 1
     - placement
     - -4.2
     - -32.9
     - not run
     - 0.84% of tiles (placer estimate)
     - not run
     - 16,759 cells at synthesis
     - place_first.rst
   * - Full netlist, run 2
     - placement, floorplan check failed
     - -3.9
     - -28.8
     - not run
     - not run
     - not run
     - 18,611 cells placed
     - place_first.rst
   * - Full netlist, run 3
     - placement
     - -24.4
     - -87.3
     - not run
     - 0.86% of tiles (placer estimate)
     - not run
     - 18,663 cells placed, 11,724 macros
     - place_first.rst

Floorplan check on a narrowed channel
-------------------------------------

``make check-floorplan-narrowed`` moves staging RAM 1 8 um toward its neighbour and runs the floorplan, grid
and scan stages and the check on the result. The check failed, as it must::

   floorplan check: 1 failures
   the floorplan check failed on the narrowed channel, as it must

The first placements and the routability-driven trial are recorded in ``place_first.rst`` and
``place_routability.rst``.
