Gienah-EFC integration notes
============================

Gienah-EFC is delivered as one hard block, ``gienah_efc``, for the processing ASIC's top level. These notes cover what you need to place it, connect it and time it. The function is given in the specification (doc/plan.rst) and the ports and registers in the interface description (doc/interface.rst).

Views
-----

``make views`` builds the hand-off views under build/gienah_efc/views/ from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with the SRAM macros merged
   * - LEF
     - abstract with pins, obstructions and the TopMetal1 supply pins
   * - Liberty
     - timing model of the block at the slow and fast corners
   * - Netlist
     - the final Verilog netlist with scan
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - the constraints of both modes, with the aging derate

Placement and power
-------------------

The block is a rectangle about 1.4 times as tall as wide, with the lane pins on the west edge (lane 0 to the north), the downlink on the east, AHB-Lite, the time code, ``clk_fab``, ``clk_core`` and the resets on the north, and the scan ports on the south. Signals use Metal1 to Metal5. The supply pins are TopMetal1 stripes (VDD and VSS), and the block draws nothing on TopMetal2, which the chip's grid uses. Connect the TopMetal1 stripes from TopMetal2 at every crossing. The block's static IR drop is held to 2% of the supply from its TopMetal1 pins down, so the chip's share of the drop budget must be counted above that.

Clocks and resets
-----------------

Drive ``clk_core`` (140 MHz), ``clk_fab`` (66 MHz) and ``clk_dl`` (40 MHz) from independent sources. The block's clock trees have an insertion delay of at most 3.0 ns, which the chip's clock balancing must allow for. Each reset is asserted asynchronously and must stay low for at least 250 ns. The block releases each reset through its own synchronizer, so the resets need no relation to the clocks.

Timing budgets
--------------

The port budgets assume that the chip delivers the lane inputs 4.64 ns after ``clk_core``, the time code 3.2 ns after it, the AHB-Lite signals 6.0 ns after ``clk_fab`` and the downlink signals 12.5 ns after ``clk_dl``, and that it takes the outputs with the same budgets. Inputs are driven by an ``sg13g2_buf_4`` and clocks by an ``sg13g2_buf_8``, and every output drives 20 fF. The budgets count from the mean clock arrival at the block's registers.

Test
----

In functional operation hold ``scan_en`` and ``test_mode`` low. For scan shift raise both, clock every clock port at up to 20 MHz, and shift the chains from ``scan_in`` to ``scan_out``. Each chain holds flops of one clock domain only, and the chains' lengths are written with the build (build/gienah_efc/scan_chains.json).
