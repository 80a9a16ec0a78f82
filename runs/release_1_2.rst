Release 1.2 (0250160)
=====================

``make signoff`` at 8 threads in a fresh clone of commit 0250160, placed beside the locked limits so that the lock
group applies, with a build folder that did not exist before the run. Every stage ran once: release 1.1's stages from
synthesis to its final database, the start check, the counter clear ECO on that database to GDS, then the sign-off
command with signoff/gienah_efc_eco.toml in full and the project's own checks. ``make signoff`` ended with exit status
0 after 4 h 30 min. While the sign-off command ran, ``make views RUN=release_1_2``, ``make layout-image``,
``make -k test-own-checks`` (one after the other) and ``signoff run signoff/gienah_efc_eco.toml --release --out
build/signoff/release`` ran beside it on the same build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, scan, power grid, placement
     - 8 min
   * - clock tree, repair, global routing
     - 22 min
   * - clock trunk alone on Metal4 and Metal5, then detailed routing
     - 73 min (34 and 39)
   * - repair on the routed database (first pass, routing again, slew pass)
     - 51 min
   * - release 1.1's final stage, start check, synthesis of the patched RTL
     - 4 min
   * - ECO patch
     - 1 min
   * - routing of the changed nets
     - 24 min
   * - the ECO's repair stage (nothing to repair), final stage and GDS
     - 5 min
   * - sign-off command, beside the views, the release check and the tests of the own checks
     - 80 min (its DRC group 4,487 s)
   * - the project's own checks
     - 3 min

Start check
-----------

The rebuilt start is release 1.1's routed database::

   PASS  final_def_sha256: 4b4a6c0267ef12033fcf9d6567c89dec078ff01de1fc97b26a96cb8d9dd5c6ed (release 1.1: 4b4a6c02...)
   PASS  final_netlist_sha256: 6966fc85ff5534f433b34efe4ffa88bba0a4b6f3d462d75c605803f23d72ce4e (release 1.1: 6966fc85...)
   PASS  cells: 53558 (release 1.1: 53558)
   PASS  wire_um: 3728473 (release 1.1: 3728473)
   PASS  setup_ns: 0.288 (release 1.1: 0.288)
   PASS  hold_slow_ns: 0.112 (release 1.1: 0.112)
   PASS  hold_fast_ns: 0.06 (release 1.1: 0.06)
   PASS  the rebuilt start is release 1.1's routed database

Same layout as run clear_1
--------------------------

The ECO's logs repeat those of run clear_1 (runs/clear_1.rst)::

   315 cells added by the patch
   [INFO RSZ-0038] Inserted 32 buffers in 6 nets.
   clock trunk: every trunk net keeps its wires
   clock trunk: 0 changed trunk nets routed with the other nets
   detailed route: 612 unrouted nets
   [INFO GRT-0015] Inserted 7 diodes.
   detailed route: 0 markers
   nothing to repair: every path and net meets the ECO's margins
   fill: 143032 cells kept in place, 536 removed under new cells, 501 added beside them
   final: setup WNS 0.288 ns, TNS 0.000 ns, hold WNS slow 0.112 ns, fast 0.060 ns
   PASS  the 13152 registers of build/gienah_efc_eco/final.v are those of the new synthesis, by name

The final DEF and the final netlist have the same bytes as those of run clear_1, the extracted parasitics are the same
after their header date, and the GDS has the same size and the same records, when the dates of the library and of its
structures are left out. The figures that runs/clear_1.rst measured on its layout therefore stand for this one.

Sign-off
--------

``make signoff``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 603 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  slack        42 of 42 items passed, 320 s
   PASS  clocks       22 of 22 items passed, 1145 s
   PASS  rtl          6 of 6 items passed, 1628 s
   PASS  gatesim      24 of 24 items passed, 1730 s
   PASS  lvs          11 of 11 items passed, 1925 s
   PASS  drc          3 of 3 items passed, 4487 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gienah_efc_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock group judged the one file that the lock now holds. The frozen group compared the ECO's layout with the start
that this run rebuilt: no port, pin, pin order, outline or placement changed, and the clock tree changed only by the
12 new sinks that the configuration lists; its figures are 347 cells added, none removed, moved or resized, and 809 nets rerouted. DRC ran with the
kit's extra rules and the SRAM macros as the kit's black boxes, and LVS was clean with the same black boxes. The
record group found this run's figures within its 2% of runs/signoff.csv, which run clear_1 had written.
``signoff run --only bench,size,placement,slack,sdc,exceptions,constrained,power,routing --record``, run on this
build from the same clone with its own output folder, then recorded this run's figures in runs/signoff.csv again. They
equal those of run clear_1, so the file did not change.

``signoff run --release`` on the same layout passed every group, with nothing open. At a release of over 10,000 cells
it leaves the kit's extra DRC rules out, which the run of ``make signoff`` includes::

   PASS  frozen       7 of 7 items passed, 633 s
   PASS  drc          3 of 3 items passed, 2368 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gienah_efc_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks
------------------------

All passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 26 chains of 97 to 537 flops, chain 25 with 184, every pattern back after its chain's length
   * - reset state, RTL with the patch, in four states
     - 3,950 samples, none unknown
   * - clock slew, 4 mode and corner pairs
     - worst 0.317 ns (slow) at ``clk_core_lane_3_junction/A``
   * - insertion delay and skew, macro pins counted, slow
     - ``clk_core`` 2.151 and 0.396 ns, ``clk_fab`` 1.214 and 0.178 ns, ``clk_dl`` 1.216 and 0.272 ns
   * - insertion delay and skew, fast
     - 0.956 and 0.215 ns, 0.529 and 0.080 ns, 0.503 and 0.108 ns
   * - utilization
     - 56.2% of the core
   * - clock trunk, the whole rule
     - no exception: 7,726 Metal4 and 4,442 Metal5 segments at 0.40 um, 25,958 single-cut vias, nearest other net 0.420 um, worst cut 0.0626 mA against 0.171 mA
   * - TopMetal2
     - no shape
   * - aging derate
     - held in func and shift

Own checks on bad inputs
------------------------

``make -k test-own-checks`` on this build, from the same clone, ended with exit status 2. Every check failed on its
bad input as it should, the start check on a reference with a zeroed netlist digest, and the ECO's trunk and leaf
guards stopped, except the clock slew check, which passed its bad input as in release 1.1 and run clear_1::

   FAIL: the clock slew check passed a bad input
   PASS: the clock slew check on a weakened trunk driver failed on the bad input, as it should
   PASS: the start check failed on the bad input, as it should
   PASS: the trunk guard stopped: 1 clock-trunk nets would be routed again: clk_core_top_delay_6_0_clock
   PASS: the leaf guard stopped: no leaf with room for eco_guard_flop within its own tree

This stays a listed miss (README, Open).

Views and picture
-----------------

``make views RUN=release_1_2`` ended with exit status 0 after 30 min, beside the sign-off command. It wrote 16 files
and their manifest::

   commit 0250160a9ba31e7758d3eab30ff8e69f26a4cbb5
   run release_1_2

scripts/liberty_compare.tcl then compared the Liberty views with the block's own timing at both corners. With the
derates on both sides, input setup and hold and clock-to-output agree within 0.027 ns at the slow corner and
0.008 ns at the fast one::

   interface    figure               port                 Liberty     flat     diff   Liberty     flat     diff
   event lanes  setup                lane0_data[10]        -0.083   -0.248   +0.165    -0.082   -0.057   -0.025
   AHB-Lite     setup                ahb_haddr[3]           2.383    2.078   +0.305     2.384    2.411   -0.027
   AHB-Lite     hold                 ahb_hwdata[24]         0.504    0.379   +0.125     0.505    0.484   +0.021
   downlink     hold                 dl_ready               0.188    0.033   +0.155     0.189    0.170   +0.019

(slow corner; the first three figures are without derates, the last three with the view's derates.) The ECO's new
loads on the address bits put ``ahb_haddr[3]``'s setup in the slow view at 2.384 ns against 2.051 ns in release 1.1;
the fabric clock's period is 15.151 ns.

``make layout-image`` drew runs/gienah_efc_routed.png from this run's GDS.

Release 1.1 against release 1.2
-------------------------------

Sign-off figures of runs release_1_1 and release_1_2:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_1
     - release_1_2
   * - Setup, func, slow corner
     - +0.288 ns
     - +0.288 ns, the same merge select path
   * - Setup, shift, slow corner
     - +3.485 ns
     - +3.449 ns, a status snapshot bound
   * - Hold, fast and slow corners
     - +0.060 and +0.112 ns
     - +0.060 ns (at ``ahb_hrdata[0]``'s scan input) and +0.112 ns (bank 3.0 data input)
   * - Worst data slew, slow corner (limit 0.8 ns)
     - 0.762 ns
     - 0.762 ns
   * - Clock-pin slew, typical corner (limit 150 ps)
     - 147 ps
     - 147 ps, at ``u_out_queue.launch_address[2]``
   * - Insertion delay and skew, slow corner
     - 2.151/0.396, 1.213/0.178, 1.216/0.273 ns
     - 2.151/0.396, 1.214/0.178, 1.216/0.272 ns
   * - Port skew, func, slow (limit 0.5 ns)
     - ``clk_core`` 0.174 ns
     - ``clk_core`` 0.174 ns, ``clk_fab`` 0.086 ns, ``clk_dl`` 0.062 ns
   * - ``clk_fab`` sinks, chain 25
     - 172, 172 flops
     - 184, 184 flops
   * - Synthesized cells
     - 48,818
     - 48,981 (the patched RTL)
   * - Placed cells, fill aside
     - 53,558
     - 53,912 (347 added by the patch and its fanout repair, 7 antenna diodes)
   * - Cell area
     - 1,347,840 um2
     - 1,351,902 um2
   * - Utilization of the core
     - 56.1%
     - 56.2%
   * - Wire length (sign-off)
     - 3,694,957 um
     - 3,712,488 um
   * - Power, workload
     - 34.41 mW
     - 34.43 mW
   * - Static IR drop, worst rail (limit 2%)
     - 0.48% (VSS)
     - 0.48% (VSS)
   * - Drain of a full frame
     - 1,073 cycles
     - 1,073 cycles
   * - Coverage, lines and branches
     - 99.2% and 98.0%
     - 99.2% and 98.2%
   * - Mutants, drawn and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
