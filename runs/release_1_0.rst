Release 1.0 (d05ed7c)
=====================

``make signoff`` at 8 threads in a fresh clone of commit d05ed7c, placed beside the locked limits so that the lock
group applies, with a build folder that did not exist before the run. Every stage ran once, from synthesis to GDS,
then the sign-off command in full and the project's own checks. ``make signoff`` ended with exit status 0 after
4 h 6 min. While the sign-off command ran, ``make views RUN=release_1_0``, ``make layout-image`` and
``signoff run signoff/gienah_efc.toml --release --out build/signoff/release`` ran beside it on the same build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, scan, power grid, placement
     - 10 min
   * - clock tree, repair, global routing
     - 23 min
   * - clock trunk alone on Metal4 and Metal5, then detailed routing
     - 61 min (28 and 33)
   * - repair on the routed database (first pass, routing again, slew pass)
     - 51 min
   * - finish and GDS
     - 2 min
   * - sign-off command (its DRC group 5,436 s), beside the views and the release check
     - about 90 min
   * - the project's own checks
     - about 10 min

Same layout as run release_3bd71d1
----------------------------------

The flow files at d05ed7c build the layout as at 3bd71d1. The commits between them copy in the outline goal, rewrite
the hand-off views and change documents. Every saved database of this run has the same bytes as the one of run
release_3bd71d1 (runs/release_3bd71d1.rst), final database included, except the global-routing database, which is
8 bytes shorter while its log (times aside), path reports, clock reports, trunk-net list and checks are the same.
The figures that were measured on the layout of release_3bd71d1 (runs/trunk_via_stacks.rst, runs/utilization.rst,
runs/bank_1_1_clock_leaf.rst) therefore stand for this run. From this run's logs::

   clock trunk: 1773 trunk wires lifted, room kept by 12271 wire, 45533 landing and 15362 patch obstructions
   clock trunk: 0 changed trunk nets routed with the other nets
   final: setup WNS 0.066 ns, TNS 0.000 ns, hold WNS slow 0.162 ns, fast 0.057 ns

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed, 2078 s
   PASS  drc          3 of 3 items passed, 5436 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gienah_efc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its 94 figures and every item's text are those of run release_3bd71d1, except the RTL simulation time, the folder
names in three notes, and the items of the lock and goals groups, which that run did not have.

The lock group now applies and passes, and the goals group judged the outline (die_area_um2 3,859,794 um2, at most
3,860,000) and the drain (1,073 cycles, at most 1,099). The record group found the run's figures the same as
runs/signoff.csv: setup +0.066 ns, hold +0.034 ns, 34.32 mW, 53,684 placed cells, 1,350,144 um2 of cell area,
3,702,599 um of wire.

``signoff run --release`` on the same layout passed every group, with nothing open. At a release of over 10,000
cells it leaves the kit's extra DRC rules out, which the run of ``make signoff`` includes::

   PASS  drc          3 of 3 items passed, 2495 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS gienah_efc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks
------------------------

All passed, with the figures of run release_3bd71d1: scan shift through all 26 chains with no error, four-state
reset state (3,950 samples, none unknown), clock slew (0.343 ns worst, slow corner, at ``clk_core_lane_3_junction/A``),
insertion delay and skew (``clk_core`` 2.226 and 0.432 ns, ``clk_fab`` 1.213 and 0.178 ns, ``clk_dl`` 1.200 and
0.159 ns, slow corner, macro clock pins as sinks), utilization 56.2%, no shape on TopMetal2, the aging derates in both
modes, and the clock-trunk report::

   1773 trunk nets: 12263 trunk segments, 0 pin stubs, 25887 vias, 15370 patches
   clock trunk check passed: no exception

Views and picture
-----------------

``make views RUN=release_1_0`` ended with exit status 0 after 30 min, beside the sign-off command. It wrote 16
files and their manifest::

   commit d05ed7c0ffed836d829402c6fb7ad0b132f82ed6
   run release_1_0

The SPEF of each corner has the same bytes as the sign-off command's own extraction of this layout once the header
lines are set aside. The four timing reports repeat sign-off's slack: setup +0.066 ns at the slow corner in func,
and hold +0.032 ns at the fast corner, where sign-off reads +0.034 ns because it picks each port budget's reference
register at each corner alone. The Liberty views were compared with the block's own timing (runs/liberty_views.rst):
with the derates on both sides, clock-to-output agrees within 8 ps and input setup and hold within 28 ps.
``make layout-image`` drew runs/gienah_efc_routed.png from this run's GDS, with the same bytes as the committed
picture.
