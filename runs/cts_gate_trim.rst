Clock tree: gate trim, fanout split and stray registers
=======================================================

The gated trees differ by their size and spread, so the gates' mean register arrivals at the slow corner ranged
from 1.77 to 2.58 ns. The trim now puts one or two delay cells ahead of each clock gate whose registers arrive
early against a target, the 90th percentile of the gates' means, and corrects each choice once with the delays
measured in place. The ungated taps are trimmed to the same target. Tree nets over the fanout limit are split by
location, and registers more than 150 um from their leaf driver are moved to the nearest leaf of the same tree
with room. The measured delays were::

   sg13g2_buf_2           measured delay 0.133 ns over 281 cells
   sg13g2_dlygate4sd1_1   measured delay 0.238 ns over 138 cells
   sg13g2_dlygate4sd2_1   measured delay 0.340 ns over 22 cells
   296 clock gates delayed
   316 stray sinks moved

.. list-table::
   :header-rows: 1

   * - Figure (slow, placement estimate)
     - Taps trimmed only
     - Gates trimmed, fanout split
     - Stray registers moved
   * - clk_core insertion
     - 3.116 ns
     - 3.116 ns
     - 2.981 ns
   * - clk_core skew
     - 1.348 ns
     - 1.003 ns
     - 0.843 ns
   * - clk_core worst slew
     - 0.405 ns
     - 0.405 ns
     - 0.334 ns
   * - clk_fab skew
     - 0.139 ns
     - 0.138 ns
     - 0.172 ns
   * - clk_dl skew
     - 0.073 ns
     - 0.073 ns
     - 0.075 ns

The last column is the build of the current RTL. The core skew is still over the 0.6 ns limit. The latest
registers are the histogram stream registers of the lanes (``g_lane[2].u_lane.hist_valid`` at 2.98 ns), whose
gated tree reaches across two lane bands, and the earliest are register file counters on ungated taps near the
head (2.14 ns). A per-leaf trim, or taps placed by register clusters instead of along the ribs, is the next step.
These figures rest on placement estimates. On the routed and extracted database the core tree reads 2.330 ns of
insertion, 0.759 ns of skew and 0.288 ns of worst slew (``route_first.rst``).
