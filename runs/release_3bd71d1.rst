Full run from a clean checkout (3bd71d1)
========================================

``make signoff`` at 8 threads in a fresh clone of commit 3bd71d1, whose build folder did not exist before the run:
every stage ran once, from synthesis to GDS, then the sign-off command in full and the project's own checks. Nothing
was reused or started again. The flow at 3bd71d1 is the flow of db9c647 (the later commits change only the README
and runs/). ``make signoff`` ended with exit status 0 after 3 h 47 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, scan, power grid, placement
     - 8 min
   * - clock tree, repair, global routing
     - 24 min
   * - clock trunk alone on Metal4 and Metal5, then detailed routing
     - 67 min (31 and 36)
   * - repair on the routed database (first pass, routing again, slew pass)
     - 52 min
   * - finish and GDS
     - 2 min
   * - sign-off command (its DRC group 3,966 s)
     - 66 min
   * - the project's own checks
     - 8 min

Same layout as run release_db9c647
----------------------------------

Every saved database of this run, from the floorplan to the final database, has the same bytes as the one of run
release_db9c647 (runs/release_db9c647.rst) except the global-routing database, which differs in 12 bytes of
55,653,280 while its log (times aside), path reports, clock report, trunk-net list and checks are the same; the
detailed-routing database that follows it is again the same. The GDS is the same once the date fields of its library
and structure headers are set to zero. The figures of that record therefore stand for this run, and were read again
from this run's logs:

::

   clock trunk: 1773 trunk wires lifted, room kept by 12271 wire, 45533 landing and 15362 patch obstructions
   clock trunk: 0 changed trunk nets routed with the other nets
   final: setup WNS 0.066 ns, TNS 0.000 ns, hold WNS slow 0.162 ns, fast 0.057 ns

Sign-off
--------

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gienah_efc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock group does not apply in a clone outside the project's own folder (there is no lock beside it), and
``signoff run --only lock`` passes in the project's folder. The record group compared the run's figures with
runs/signoff.csv and found them the same: setup +0.066 ns, hold +0.034 ns, 34.32 mW, 53,684 placed cells,
1,350,144 um2 of cell area, 3,702,599 um of wire, drain 1,073 cycles.

The project's own checks
------------------------

All passed, with the same figures as run release_db9c647: scan shift through every chain, four-state reset state,
clock slew (0.343 ns worst, slow corner, at ``clk_core_lane_3_junction/A``), insertion delay and skew (``clk_core``
2.226 and 0.432 ns, ``clk_fab`` 1.213 and 0.178 ns, ``clk_dl`` 1.200 and 0.159 ns, slow corner, macro clock pins as
sinks), utilization 56.2%, no shape on TopMetal2, the aging derates in both modes, and the clock-trunk report::

   1773 trunk nets: 12263 trunk segments, 0 pin stubs, 25887 vias, 15370 patches
   clock trunk check passed: no exception

Views, picture and record
-------------------------

``make views`` then wrote the GDS, LEF, Liberty at both corners, netlist, SPEF and SDC from the same build (exit
status 0). Compared with the views of run release_db9c647, the LEF, Liberty files, netlist and SDC have the same
bytes, the SPEF differs only in its ``*DATE`` line and the GDS only in its header dates. ``make layout-image`` drew
runs/gienah_efc_routed.png from this run's GDS; the picture has the same bytes as the one committed from run
release_db9c647.

A second run of the sign-off command on the same layout, ``signoff run signoff/gienah_efc.toml --only
bench,size,placement,slack,sdc,exceptions,constrained,power,routing --record``, passed those nine groups and wrote
its 14 figures to runs/signoff.csv, which came out the same as the committed file.
