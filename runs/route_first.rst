First routed database
=====================

The stages from the clock tree to the GDS ran once on the RTL as synthesized at 11:55 (the throttle was being
edited meanwhile, so a later ``make`` synthesizes again). Detailed routing converged in four passes and 33
minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 18902.
   [INFO DRT-0199]   Number of violations = 2668.
   [INFO DRT-0199]   Number of violations = 1841.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

The routed and extracted database at the slow and fast corners, with the clock figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (estimate)
     - Final (extracted)
   * - setup WNS / TNS
     - -0.084 / -0.610 ns
     - 0.193 / 0 ns
   * - hold WNS slow / fast
     - 0.082 / 0.006 ns
     - -0.006 / -0.083 ns
   * - router markers
     - 
     - 0
   * - clk_core insertion / skew / slew
     - 
     - 2.330 / 0.759 / 0.288 ns
   * - clk_fab insertion / skew / slew
     - 
     - 1.335 / 0.128 / 0.164 ns
   * - clk_dl insertion / skew / slew
     - 
     - 1.060 / 0.097 / 0.118 ns

Design area is 2,098,534 um2 with the macros (56% of the core), 1,339,202 um2 of cells.

What failed or stayed open:

* Antennas. The global route's repair left none, but on the detailed routes ``check_antennas`` found 43 nets
  (ratios up to 294 against 200, on Metal4). The detailed routing stage now repairs antennas on the routed wires and
  routes again, up to three rounds. That change has not run yet.
* Clock skew. The core tree's skew is 0.759 ns against 0.6 ns (see ``cts_gate_trim.rst``).
* Trunk layers. Of the 1,369 trunk nets' wire, 110 mm lies on Metal4 and 74 mm on Metal5, but 8.3 mm on Metal3 and
  1.7 mm on Metal2, 654 segments longer than 5 um, where the router left the pin gcells on the lower layers.
* Trunk parasitics. Each trunk net carried its driver's instance name, and the SPEF reader took the nets' internal
  nodes for pins of that instance (``STA-1652 ... pin clk_core_top_junction:49 not found``), so the extracted
  timing above misses part of the trunk's wire. The trunk nets now take names of their own (``*_clock``).
* Four data nets keep a slew up to 0.89 ns against 0.8 ns, and two repair buffers drive 16 and 10 loads, over the
  fanout limit of 8.

Sign-off of this database (``--only timing,layout``) passed placement, grid, macros, routing (no marker, no open or
short), corners, constrained and sdc. Setup slack is 0.196 ns. It failed on the antennas above, on 450 trunk nets
without parasitics and on power and IR, whose Yosys read stopped at ``Cannot add cell `\clk_core_head' because a
signal with the same name was already created`` (both the naming fixed above), on 38 pins over the 0.8 ns slew,
17 clock pins over the 150 ps typical-corner clock slew, hold misses of up to 0.068 ns (38 endpoints, fast),
removal in shift of up to 0.102 ns on ``rst_core_n`` to the core reset synchronizer, and two crossing exceptions
of the SDC (lines 72 and 74) that match no path.

The project's own checks were then run on this database with ``make -o`` on the final files, so that make did not
rebuild them::

   PASS  clk_core  21930 pins (4198 driver, 5032 input, 10 load, 1 port, 12689 sink), worst 0.288 ns at bucket_write_address[29]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2), 0 over 0.4 ns
   FAIL  clk_core  12689 sinks (10 macro pins), insertion 2.330 ns (limit 3.0), skew 0.759 ns (limit 0.6)
   PASS  utilization 56.3% of the core, against 52% within 5 points
   PASS  func: aging derates held
   PASS  shift: aging derates held
   PASS  no shape on TopMetal2
   clock trunk check FAILED: 2312 exceptions

The trunk report counts every clock net that drives no flop, latch or macro clock pin, 1,692 nets in all, with
5,270 um of wire on Metal2, 10,425 um on Metal3, 120,032 um on Metal4 and 82,109 um on Metal5. It finds more
nets than the flow's own list of trunk nets, which leaves out the clock-gate delay nets, the gated capture clocks
and inner levels of the tool's trees, so those nets carry no trunk rule yet. The scan shift and four-state reset
checks were run on the placed database and the RTL, not on this one.
