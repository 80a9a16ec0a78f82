Utilization by stage of the signed-off layout
=============================================

The outline was sized at RTL freeze for 52% utilization, with the frozen netlist's 956,973 um2 of cells grown by
1.25 for scan flops, the clock tree, repair and hold cells (the specification, Floorplan). The own check of run
release_3bd71d1 found 56.2% on the final database, inside its 5 points. This record measures every stage's database
of that run with the same check, in the run's build folder, to show where the cells grew. Nothing was changed in
the layout, and the check only reads the databases::

   openroad -exit -no_init -python scripts/check_utilization.py build/gienah_efc/STAGE.odb

The floorplan's own log gives the frozen netlist's area, after the synthesis buffers are removed::

   [INFO RSZ-0026] Removed 10304 buffers.
   expected utilization after placement 52.1%, outline fixed at 52%
   cell area 956973 um2, macro area 759332 um2, core 1638.72 x 2290.68 um

The check's lines for the placed and the final database::

   build/gienah_efc/6_place.odb: die 1668.48 x 2313.36 um, core 1638.72 x 2290.68 um (3753783 um2)
   47156 cells (1232596 um2) and 10 macros (759332 um2)
   PASS  utilization 53.1% of the core, against 52% within 5 points

   build/gienah_efc/final.odb: die 1668.48 x 2313.36 um, core 1638.72 x 2290.68 um (3753783 um2)
   53684 cells (1350144 um2) and 10 macros (759332 um2), leaving out 143375 fill cells
   PASS  utilization 56.2% of the core, against 52% within 5 points

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Cell area (um2)
     - Growth over 956,973 um2
     - Utilization
     - Check
   * - 2_floorplan
     - 38,514
     - 956,973
     - 1.00
     - 45.7%
     - fails, below 47%
   * - 3_scan
     - 38,156
     - 1,145,104
     - 1.20
     - 50.7%
     - passes
   * - 6_place
     - 47,156
     - 1,232,596
     - 1.29
     - 53.1%
     - passes
   * - 7_cts
     - 52,004
     - 1,324,775
     - 1.38
     - 55.5%
     - passes
   * - 8_repair
     - 53,140
     - 1,342,790
     - 1.40
     - 56.0%
     - passes
   * - 9_global_route
     - 53,489
     - 1,347,696
     - 1.41
     - 56.1%
     - passes
   * - 11_eco and final
     - 53,684
     - 1,350,144
     - 1.41
     - 56.2%
     - passes

The planned growth of 1.25 was short by 0.16 at the routed design. The scan stage's mux-D flops alone take 0.20,
placement buffering 0.09 and the clock tree with its gate copies and delay cells 0.10. The repair after the tree,
with its hold cells, and the routing stages add 0.03 more. The check judges the routed design against 52% within 5
points, so it passes, and the outline stays as frozen. The floorplan database fails the check, as it must before
the scan flops and placement, and sign-off runs the check on the final database only.
