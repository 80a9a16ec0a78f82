Placement at commit 7da33d9
===========================

The flow was run from a clean clone of commit 7da33d9 by ``make ci-flow``, as CI runs it: synthesis, floorplan,
scan replacement, power grid, global placement with scan stitching, and detailed placement with repair_design. The
outline comes from the synthesized area at 52% and a height of 1.4 times the width::

   PASS  outline: core 1627.2 x 2275.6 um, height over width 1.398
   PASS  placed: 46510 cells, 0 unplaced
   PASS  utilization: 0.532 of the core (cells 1209116 um2, macros 759332 um2), target 0.52 within 0.05
   PASS  scan chains: 26 chains of 97 to 522 flops, 12788 of 12788 flops, 366 clock gates on scan_en
   worst slack max -0.252
   tns max -6.619

The placed timing at the slow corner, with scan flops, clock gates, the 1.10 and 0.95 derates and the setup
uncertainty, but ideal clocks, was within 5% of the period (-0.36 ns). The early sign-off passed sdc (24 of 24),
constrained (19 of 19) and exceptions (3 of 3), with lock not applicable in a clone without the locked folder, and
the floorplan check passed every item and failed on the damaged copy.

The worst paths of the first placement started at the throttle's histogram selects, each of which drove 50 to 90
mux inputs through a buffer tree up to twelve deep (-0.323 ns). The select was then copied per four-bit slice of
each bin pair, which moved the first mux input from 3.1 to 1.2 ns and the throttle's worst placed path to +0.306
ns in a scratch run of the same flow. The CI flow at commit a278e91, with that change and the gated scan outputs, gave::

   PASS  placed: 47068 cells, 0 unplaced
   PASS  utilization: 0.531 of the core (cells 1232850 um2, macros 759332 um2), target 0.52 within 0.05
   worst slack max -0.090
   tns max -0.731

The worst path left is the frame control's start-of-frame token.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - First placement (working tree before 7da33d9)
     - Commit 7da33d9
     - Commit a278e91
   * - WNS
     - -0.323 ns
     - -0.252 ns
     - -0.090 ns
   * - TNS
     - -2.10 ns
     - -6.62 ns
     - -0.73 ns
   * - placed cells
     - 46,159
     - 46,510
     - 47,068
   * - utilization
     - 0.531
     - 0.532
     - 0.531

Hold was not repaired at this stage (-0.52 ns on the first placement). The layout picture is
``gienah_efc_placed.png``.
