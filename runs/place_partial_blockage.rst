Partial blockage in detailed placement
======================================

The first trial placement ran on a netlist in which the walker, splitter and output queue were
still placeholders of about the right size (68,000 cells, 16,700 flops, all 13 macros). The floorplan
put a partial blockage over the middle band east of the west macro groups, with a maximum density
of 60%, to cap the density of the rotators and the residue cache.

Global placement finished, but detailed placement stopped after 23 minutes::

   Total Placement Failures:       6675
   [INFO DPL-0034] Detailed placement failed on the following 6675 instances:
   [ERROR DPL-0036] Detailed placement failed.

Every failed cell lay inside the blockage. The global placer reads the maximum density as the share
of the region's sites that stay open, and fills that share to the target density, so the band came
out at 24% while the rest of the middle band was at 65%. The legalizer treats the same blockage as a
full one and could not move the cells that were left in it within its search window.

The blockage now serves global placement only. Its maximum density is 85, which with a target
density of 0.70 caps the band near 60%, and the detailed placement stage deletes every partial
blockage before it legalizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Band density after global placement
     - Detailed placement
   * - Blockage at 60, kept
     - 24%
     - 6,675 cells unplaced, 23 min
   * - Blockage removed before legalization
     - 24%
     - all placed, 17 s, largest move 18.2 um

The run at 85 on the full netlist is the placement of commit 717e6a5 in ``runs.rst``. The band density at 85 was
not measured separately.
