Clock tree: trunk estimate and tap delays
=========================================

With the tree built, the first measurement at the slow corner on placement estimates gave::

   clk_core sinks  12529  buffers  4044  insertion 3.680 ns  earliest 1.726 ns  skew 1.954 ns  slew 0.927 ns at clk_core_lane_3_junction/A

The slew of 0.93 ns at the lane 3 junction came from the spine, which the estimate treated as a minimum-width wire
of the platform's clock resistance (about 2.5 ohm per micron, ten times the 0.40 um Metal4 trunk). Each ungated
tap had one delay cell, and even the longest (sg13g2_dlygate4sd3_1) left the top rib's registers about 0.45 ns
ahead of the gated mean, because a gated tree adds the gate and three or four buffer levels.

Fixes in the next run: clock wires are estimated as Metal4, the tree builder's buffer distance went from 100 to
250 um so the gated trees of the capture registers, which spread about 480 um along the macros' DOUT pins, get
fewer repeater levels, and each ungated tap sits behind a pair of delay cells chosen from six pairs by the trim.

.. list-table::
   :header-rows: 1

   * - Figure (clk_core, slow, placement estimate)
     - Before
     - After
   * - insertion delay
     - 3.680 ns
     - 3.116 ns
   * - skew
     - 1.954 ns
     - 1.348 ns
   * - worst clock slew
     - 0.927 ns
     - 0.405 ns

Every tap then came within 0.12 ns of the gated mean, but the skew was still 1.35 ns. Two causes remained, taken up
in ``cts_gate_trim.rst``: the gated trees' own means spread from 1.77 to 2.78 ns, and the tree builder left 20
small gated trees as one buffer driving 16 sinks, over the fanout limit of 8::

   clkbuf_0__30751_/X                        8     16     -8 (VIOLATED)
