Macro clock leaves: runs release_44aeed1 and slew_driver
========================================================

Run release_44aeed1 was started as release 1.1: ``make signoff`` at 8 threads in a clean clone of commit 44aeed1
beside the locked limits, with an empty build folder. It is the first full run of the flow that gives every macro
clock pin a leaf of its own (Clock tree and power grid, Macro clocks), estimates the wire of every net that the
repair on the routed database adds, and aims that repair at +0.25 ns. It met the setup aim, but sign-off failed on
one net's data slew, on the recorded figures, which the change had moved on purpose, and the project's clock-trunk
check failed on two via stacks. Release 1.1 was therefore not made.

Run slew_driver repeated the slew pass of the repair on the routed database and everything after it at commit
e44279e, on a copy of release_44aeed1's build from its repaired database (``11_eco_repair.odb``), and was judged at
commit 9ec3436. Every stage before the slew pass has the same inputs at e44279e as at 44aeed1.

Clock tree
----------

The tree stage hung each of the twelve macro clock pins on a leaf buffer of its own, 7.5 to 9.6 um from the pin,
fed from the nearest register tap of its rib (lane 0 tap 3, lane 1 tap 4, lane 2 tap 3, lane 3 tap 2, queue tap 3
and downlink tap 1). The leaf balancing at global routing put one or two delay cells ahead of the leaves of banks
2.0, 2.1, 3.0 and 3.1 and of both queue banks' ``A_CLK`` and ``B_CLK``, and ahead of no other leaf. On the routed
database it delayed no leaf, so no trunk net changed there.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - release_1_0
     - release_44aeed1
   * - Worst hold before the first repair after the tree
     - -0.773 ns
     - -0.464 ns
   * - Setup and TNS at global routing
     - -0.202 ns, -0.950 ns
     - -0.088 ns, -0.549 ns
   * - Hold at the end of global routing
     - +0.089 ns, +0.029 ns (fast)
     - -0.109 ns, -0.054 ns (fast), at the bank 3.x inputs
   * - Setup on the routed database before repair
     - +0.055 ns
     - -0.036 ns
   * - First pass of the repair on the routed database, its own figure
     - -0.016 ns
     - +0.284 ns
   * - The same once its changes were routed and extracted
     - -0.199 ns
     - +0.288 ns
   * - Hold buffers of the first pass
     - 85
     - 192
   * - ``clk_core`` insertion and skew, final, macro pins counted
     - 2.226 ns, 0.432 ns
     - 2.151 ns, 0.396 ns

The hold misses at the end of global routing come from the balancing's delay cells ahead of the bank 3.x leaves,
which follow that stage's hold repair (finding R11-7). The repair on the routed database closed them with the rest
of the hold buffers.

Macro paths on the final layout of slew_driver, from runs/measure/macro_paths.tcl with sign-off's extraction. The
lead is how far the pin arrives before its domain's latest sink (2.151 ns slow and 0.956 ns fast for ``clk_core``,
1.216 and 0.504 ns for ``clk_dl``). The queue's ``A`` port only writes.

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival, lead, slow (ns)
     - Read setup, slow / fast (ns)
     - Write setup, slow / fast (ns)
     - Input hold, slow / fast (ns)
   * - bank 0.0 and 0.1 ``A_CLK``
     - 1.785, 0.365
     - +0.520 and +0.483 / +4.551
     - +5.036 / +6.133
     - +0.196 / +0.063
   * - bank 1.0 and 1.1 ``A_CLK``
     - 1.860, 0.291
     - +0.731 and +0.495 / +4.552
     - +5.023 / +6.129
     - +0.176 / +0.062
   * - bank 2.0 and 2.1 ``A_CLK``
     - 1.880, 0.270
     - +0.711 and +0.644 / +4.635
     - +5.164 / +6.175
     - +0.126 / +0.065
   * - bank 3.0 and 3.1 ``A_CLK``
     - 1.836 to 1.845, 0.315
     - +0.403 and +0.415 / +4.542
     - +5.237 / +6.219
     - +0.112 / +0.063
   * - queue banks ``A_CLK``
     - 1.755, 0.396
     - write only
     - +5.061 / +6.139
     - +0.328 / +0.092
   * - queue banks ``B_CLK``
     - 0.944, 0.273
     - +16.753 / +21.534
     - +5.028 / +6.294
     - +0.332 / +0.067

Every macro pin is 0.27 to 0.40 ns early at the slow corner and 0.11 to 0.22 ns at the fast one, within the
0.6 ns skew, and its clock slew is 0.037 ns. The worst read setup went from +0.066 to +0.403 ns. The worst setup
endpoints by class are in runs/worst_endpoints.rst.

Sign-off of release_44aeed1
---------------------------

``make signoff`` ended after 3 h 48 min with exit 2. The sign-off command gave SIGNOFF FAIL with 28 groups passed
(lock and goals among them) and two failed::

   FAIL  electrical   17 of 19 items passed, 230 s
   FAIL  record       15 of 16 items passed, 0 s
   SIGNOFF FAIL gienah_efc (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC (862 rules, the kit's extra rules included) and LVS passed with the SRAM macros as the kit's black boxes, and
routing and antennas were clean. The sign-off figures: setup +0.288 ns (func, slow), +3.485 ns in shift, hold
+0.060 ns (fast), clock-pin slew at the typical corner 147 ps (limit 150), port skew 0.174 ns for ``clk_core``,
34.41 mW, static IR drop 0.48%, 53,556 placed cells, 1,347,811 um2 of cells (56.1% of the core) and 3,695,242 um of
wire. Of the project's own checks, scan shift, reset state, clock slew, clock latency, utilization, TopMetal2 and
derate passed, and the clock-trunk check failed (8 exceptions, below).

The data slew miss is a flop in lane 0's rows, ``g_lane[1].u_lane.hist_bank`` (``sg13g2_sdfrbpq_2`` at 512, 1440 um),
whose net runs 530 um to two loads in lane 1's channel::

   _52021_/B                               0.800000    0.835462   -0.035462 (VIOLATED)
   place13929/A                            0.800000    0.835432   -0.035432 (VIOLATED)
   bucket_write_address[14]$_DFF_PN0_/SCD    0.800000    0.820858   -0.020858 (VIOLATED)
   g_lane[1].u_lane.hist_bank$_DFF_PN0_/Q    0.800000    0.820681   -0.020681 (VIOLATED)

Release 1.0 has the same net, placement and driver at under 0.8 ns, so its routing here came out longer. Both
passes of the repair on the routed database reported it before repairing (0.82 and 0.84 ns), and neither fixed it: the slew
repair leaves an extracted net alone, and by the time the slew pass buffered the pins still over the limit, its
session no longer saw this one, and that step skips a net whose driver misses as well. The slew pass now takes its
misses from the report made before repair too, and buffers a missing driver with an ``sg13g2_buf_8`` beside it
that takes the whole net (commit e44279e).

The clock-trunk check failed on two nets, ``clock_gate_delay_266_1_clock`` and ``clock_gate_delay_74_0_clock``. In
each, a Via3 and the Via4 above it sit 5 nm apart, joined by a Metal4 piece of the wire, 0.40 um wide and 0.405 um
long::

   segment Metal5   (1307.800, 723.460) to (1308.280, 723.860)
   piece   Metal4   (1307.800, 723.460) to (1308.200, 723.865)
   via     Via3_XY  (1307.905, 723.570) to (1308.095, 723.760)
   via     Via4_YX  (1307.905, 723.565) to (1308.095, 723.755)

The check took a wire piece barely longer than wide for a via landing, so it found the two cuts neither inside a
segment nor on each other (4 cut placement and 4 series exceptions). The specification's trunk segments are the
net's wire segments on Metal4 and Metal5, and this piece is wire of the net at the trunk's full width, so both cuts
lie inside a segment. The check now counts a piece drawn at 0.40 um as a segment (commit cfcbcee). On the same
layout it then passed, and each of its six bad inputs still failed in its own part.

The record group failed because the figures moved as intended (setup from +0.066 to +0.288 ns). ``signoff run
--only bench,size,placement,slack,sdc,exceptions,constrained,power,routing --record``, run from a clone of commit
16be9e7 on the same layout with its own output folder, wrote the new figures, which commit 9ec3436 holds.

``make views RUN=release_1_1`` on this layout stopped at the clock-trunk report, for the same two stacks, so it left
no manifest. Its Liberty views carry the new supply pins.

Run slew_driver
---------------

At commit e44279e the slew pass found the same four pins over the limit before repair and buffered the flop's
output::

   buffered the driver g_lane\[1\].u_lane.hist_bank$_DFF_PN0_/Q of g_lane\[1\].u_lane.hist_bank

It added or resized 17 cells (16 in release_44aeed1), and the routing after it ended with no marker and no
antenna fault. The final stage read setup +0.288 ns and hold +0.112 ns (slow) and +0.060 ns (fast), and reported
no slew, capacitance or fanout miss.

The sign-off command ran from a clone of commit 9ec3436 beside the locked limits, on this build with its own output
folder. It passed every group::

   PASS  electrical   19 of 19 items passed, 286 s
   PASS  drc          3 of 3 items passed, 5214 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gienah_efc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal release_44aeed1's but for the buffer: setup +0.288 ns, hold +0.060 ns, worst data slew 0.762 ns
(slow), 53,558 placed cells, 1,347,840 um2 of cells, 34.41 mW and 3,694,957 um of wire, all within the record's
2% of runs/signoff.csv.

``make -k own-checks`` at 9ec3436 passed every own check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 26 chains, every pattern back after its length
   * - reset state
     - every control output known from the end of the shortest reset
   * - clock slew, 4 mode and corner pairs
     - worst 0.317 ns (slow) at ``clk_core_lane_3_junction/A``
   * - insertion delay and skew, macro pins counted
     - ``clk_core`` 2.151 and 0.396 ns, ``clk_fab`` 1.213 and 0.178 ns, ``clk_dl`` 1.216 and 0.273 ns (slow); 0.956 and 0.215, 0.529 and 0.081, 0.504 and 0.109 ns (fast)
   * - utilization
     - 56.1% of the core
   * - clock trunk
     - no exception: 7,726 Metal4 and 4,442 Metal5 segments at 0.40 um, nearest other net 0.420 um, series length zero in 1,783 nets, worst cut 0.0626 mA against 0.171 mA (37%)
   * - TopMetal2
     - no shape
   * - aging derate
     - held in func and shift

``make views RUN=slew_driver`` wrote every view with its manifest (which names commit b15c604 with the documents
then uncommitted). The Liberty views carry the pg_pin groups, and scripts/liberty_compare.tcl at the slow corner
found their setup, hold and clock-to-output figures within 0.026 ns of the block's own derated timing, as in release
1.0.

What was not run
----------------

Neither run is release 1.1: slew_driver was built in part from release_44aeed1's database, not from a clean
checkout of one commit. The picture of the layout was not made again, and ``signoff run --release`` was not run on
either layout. The next release run starts from a clean checkout of the commit that holds these records.

