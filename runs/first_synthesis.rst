First synthesis and the lane FIFO depth
=======================================

The first synthesis of the complete RTL, with ``LANE_FIFO_DEPTH`` at the planned 8, gave::

   49350 1.84E+06 cells
   13673  6.7E+05   sg13g2_dfrbpq_1
   Chip area for module '\gienah_efc': 1838277.272400

That is about 1.5 times the planned 32,000 cells. Flops make 36% of the area, and the largest groups are the
throttle's eight 16-bin histograms (2,944 flops), the lane FIFOs (55 flops an entry), the lanes' 16 stored
positions (336 flops a lane) and the merge's head FIFOs (896 flops). All of them follow from the specification.

The depth was therefore set to 4, the low end of its accepted range, which brings the count nearest 32,000 without
cutting function. At depth 4 the synthesis at commit 7da33d9 gives 47,479 cells (1,782,210 um2 with the macros),
of which about 10,000 are ABC's buffers that the floorplan stage removes, and the placed design holds 46,510 cells.
The placed count therefore stays about 45% over the planned figure with the depth at the end of its range. The
locked ceiling of 64,000 cells is met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 8 (first synthesis)
     - Depth 4 (commit 7da33d9)
   * - cells after synthesis
     - 49,350
     - 47,479
   * - flops
     - 13,673
     - 12,787
   * - placed cells
     - not placed
     - 46,510
