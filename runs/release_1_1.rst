Release 1.1 (dc6306b)
=====================

``make signoff`` at 8 threads in a fresh clone of commit dc6306b, placed beside the locked limits so that the lock
group applies, with a build folder that did not exist before the run. Every stage ran once, from synthesis to GDS,
then the sign-off command in full and the project's own checks. ``make signoff`` ended with exit status 0 after
4 h 5 min. While the sign-off command ran, ``make views RUN=release_1_1``, ``make layout-image`` and
``signoff run signoff/gienah_efc.toml --release --out build/signoff/release`` ran beside it on the same build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, scan, power grid, placement
     - 11 min
   * - clock tree, repair, global routing
     - 26 min
   * - clock trunk alone on Metal4 and Metal5, then detailed routing
     - 64 min (33 and 32)
   * - repair on the routed database (first pass, routing again, slew pass)
     - 57 min
   * - finish and GDS
     - 2 min
   * - sign-off command, beside the views and the release check
     - 77 min (its DRC group 4,629 s)
   * - the project's own checks
     - 7 min

Same layout as run slew_driver
------------------------------

Release 1.1 is the layout of runs release_44aeed1 and slew_driver (runs/release_44aeed1.rst), now built in one run
from one commit. The stage scripts at dc6306b equal those at e44279e, where slew_driver's stages ran, and the commits
between change the clock-trunk check (commit cfcbcee), documents and records. Every saved database up to placement,
the tree stage and the repair after it has the same bytes as in those runs. The later databases are the same size or 8 bytes shorter but not byte for byte the same, while their
logs (times aside), path, clock and check reports, the final DEF, the final netlist and the extracted parasitics
(header date aside) are the same, so the figures measured on slew_driver's layout (runs/worst_endpoints.rst and the
macro path table of runs/release_44aeed1.rst) stand for this run. From this run's logs::

   clock trunk: 1783 trunk wires lifted, room kept by 12168 wire, 45644 landing and 15440 patch obstructions
   clock trunk: 0 changed trunk nets routed with the other nets
   final: setup WNS 0.288 ns, TNS 0.000 ns, hold WNS slow 0.112 ns, fast 0.060 ns

Sign-off
--------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4629 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gienah_efc: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC ran 862 rules, the kit's extra rules included, with the SRAM macros as the kit's black boxes, and LVS was clean
with the same black boxes. The record group found the run's figures within its 2% of runs/signoff.csv, which had
been recorded from release_44aeed1's layout. ``signoff run --only bench,size,placement,slack,sdc,exceptions,constrained,power,routing
--record``, run on this build from a clone of commit be9c26c with its own output folder, then wrote this run's figures into
runs/signoff.csv (cell area 1,347,840 um2, 34.41 mW and 3,694,957 um of wire, the rest unchanged).

``signoff run --release`` on the same layout passed every group, with nothing open. At a release of over 10,000
cells it leaves the kit's extra DRC rules out, which the run of ``make signoff`` includes::

   PASS  drc          3 of 3 items passed, 2163 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS gienah_efc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 against release 1.1, sign-off figures of runs release_1_0 and release_1_1:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - release_1_1
   * - Setup, func, slow corner
     - +0.066 ns, a macro read (``u_bank_1_1`` to ``capture[146]``)
     - +0.288 ns, merge select (``u_merge.head[49]`` to ``u_merge.remaining[13]``)
   * - Setup, shift, slow corner
     - +3.395 ns
     - +3.485 ns
   * - Hold, worst corner
     - +0.034 ns (fast), at a lane input
     - +0.060 ns (fast), at a lane register's scan input
   * - Hold, slow corner
     - +0.162 ns, at a throttle scan input
     - +0.112 ns, at a bank 3.0 data input
   * - Worst data slew, slow corner (limit 0.8 ns)
     - 0.758 ns
     - 0.762 ns, at a repair buffer's input on ``bucket_write_address[22]``
   * - Clock-pin slew, typical corner (limit 150 ps)
     - 139 ps
     - 147 ps, at ``u_out_queue.launch_address[2]``
   * - ``clk_core`` insertion and skew, slow, macro pins counted
     - 2.226 ns, 0.432 ns
     - 2.151 ns, 0.396 ns
   * - Port skew, ``clk_core``, func, slow (limit 0.5 ns)
     - 0.131 ns
     - 0.174 ns
   * - Placed cells, cell area
     - 53,684, 1,350,144 um2
     - 53,558, 1,347,840 um2
   * - Utilization of the core
     - 56.2%
     - 56.1%
   * - Wire
     - 3,702,599 um
     - 3,694,957 um
   * - Power (workload, typical corner)
     - 34.32 mW
     - 34.41 mW
   * - Static IR drop, worst rail (limit 2%)
     - 0.43% (VSS)
     - 0.48% (VSS)
   * - Clock-trunk rule (own check)
     - layer and width judged; the rest measured once (runs/trunk_via_stacks.rst)
     - whole rule judged: no exception, worst cut 0.0626 mA against 0.171 mA

The worst setup moved from the macro reads to the merge select and decoder classes, which stop just above the
repair's aim of +0.25 ns (runs/worst_endpoints.rst). Hold at the slow corner and the typical clock-pin slew lost
margin. Hold at the slow corner now binds at a bank 3.0 data input (``A_DIN[44]``). The leaf balancing at global
routing delays the bank 3.x leaves, and the repair on the routed database closes hold at their inputs with buffers
(runs/release_44aeed1.rst). The clock-pin slew at ``u_out_queue.launch_address[2]`` is 3 ps within its limit.

The project's own checks
------------------------

All passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 26 chains of 97 to 537 flops, every pattern back after its chain's length
   * - reset state, RTL in four states
     - 3,950 samples, none unknown
   * - clock slew, 4 mode and corner pairs
     - worst 0.317 ns (slow) at ``clk_core_lane_3_junction/A``
   * - insertion delay and skew, macro pins counted, slow
     - ``clk_core`` 2.151 and 0.396 ns, ``clk_fab`` 1.213 and 0.178 ns, ``clk_dl`` 1.216 and 0.273 ns
   * - insertion delay and skew, fast
     - 0.956 and 0.215 ns, 0.529 and 0.081 ns, 0.504 and 0.109 ns
   * - utilization
     - 56.1% of the core
   * - clock trunk, the whole rule
     - no exception: 7,726 Metal4 and 4,442 Metal5 segments at 0.40 um, 25,958 single-cut vias, nearest other net 0.420 um, worst cut 0.0626 mA against 0.171 mA (37%)
   * - TopMetal2
     - no shape
   * - aging derate
     - held in func and shift

The trunk check's own lines::

   25958 cuts and 12168 segments judged, 0 cuts and 0 segments over their limits
   clock trunk check passed: no exception in layer and width, spacing, cut placement, series, current

Views and picture
-----------------

``make views RUN=release_1_1`` ended with exit status 0 after 27 min, beside the sign-off command. A first start
stopped at once, because ``make layout-image``, started in the same second, was writing the same stage stamp. It
wrote 16 files and their manifest::

   commit dc6306becad4525d877f84bee40df3cb9336e639
   run release_1_1

The abstract, both netlists, both Liberty views, both constraint files, the scan chains, the clock-trunk report and
the four timing reports have the same bytes as the views of slew_driver. The four timing reports repeat sign-off's
slack: setup +0.288 ns at the slow corner in func, and hold +0.060 ns at the fast corner. The Liberty views carry
the supply pins as pg_pin groups. scripts/liberty_compare.tcl compared them with the block's own timing at both
corners: with the derates on both sides, input setup and hold agree within 0.026 ns at the slow corner and 0.008 ns
at the fast one, and clock-to-output within 0.008 and 0.006 ns::

   interface    figure               port                 Liberty     flat     diff   Liberty     flat     diff
   event lanes  setup                lane0_data[10]        -0.083   -0.248   +0.165    -0.082   -0.057   -0.025
   AHB-Lite     setup                ahb_haddr[3]           2.050    1.780   +0.270     2.051    2.077   -0.026
   downlink     hold                 dl_ready               0.188    0.033   +0.155     0.189    0.170   +0.019

(slow corner; the first three figures are without derates, the last three with the view's derates.)

``make layout-image`` drew runs/gienah_efc_routed.png from this run's GDS.

Own checks on bad inputs
------------------------

``make -k test-own-checks`` ran afterwards on this build, from a clone of commit be9c26c. Every own check failed on
its bad input as it should, except the clock slew check, which passed its bad input::

   clkbuf_4_8__f__31150_ (8 flops) is now sg13g2_buf_1, clkbuf_4_4__f_clk_core_top_tap_3_clock (8 flops) is now sg13g2_dlygate4sd3_1
     PASS  clk_core  22295 pins (...), worst 0.171 ns at clkbuf_4_4__f_clk_core_top_tap_3_clock/X (sg13g2_dlygate4sd3_1), 0 over 0.4 ns
   FAIL: the clock slew check passed a bad input

That bad input weakens the clock buffer with the most flops to an ``sg13g2_buf_1``. On this layout that leaf's
eight flops lie within 19 by 87 um, and the weakest buffer drives them with a slew of 0.154 ns, so the case no
longer damages the tree enough. The check itself read every clock pin, as it does on the good layout. The case stays in
``test-check-clock-slew`` as a listed miss. A second bad input, ``test-check-clock-slew-trunk`` (commit c1444a0, run from the same clone with
that commit's Makefile and case), weakens the buffer whose clock net spans the most to an ``sg13g2_buf_1``, and
the check fails on it::

   clk_core_head (sg13g2_buf_16) on clk_core_head_clock, loads over 1986 um, is now sg13g2_buf_1
   clock slew check FAILED: 7 pins over 0.4 ns
   PASS: the clock slew check on a weakened trunk driver failed on the bad input, as it should

The clock latency check failed on the delayed leaf of the first bad input, as it should.

What was not run
----------------

The kit's density rules were not checked, as in release 1.0. The SRAM macros are the kit's black boxes in DRC and
LVS.
