Run hold_stage: hold repair after the leaf balancing
====================================================

The leaf balancing at global routing puts delay cells ahead of early leaf buffers after that stage's repair, and the hold that they move was left to the repair on the routed database (192 hold buffers in release 1.1 against 85 in release 1.0). Hold repair in the balancing's own session stopped on the delay cells' nets (EST-0104). This run tried the new hold stage, flow/hold.tcl as first committed, in a fresh session on a copy of the global-route database of run release_1_2, which is release 1.1's layout after the balancing and the antenna repair::

   STAGE_DIR=<copy> openroad -exit -no_init flow/hold.tcl     (9_global_route.odb copied as 9_balanced.odb)

The stage read the saved global routes without routing again, since ``estimate_parasitics -global_routing`` takes the guides from the database and ``global_route -start_incremental`` starts on them. It gave the slack that the original session had reported, then repaired::

   balanced: setup WNS -0.088 ns, TNS -0.549 ns, hold WNS slow -0.109 ns, fast -0.054 ns
   [INFO RSZ-0046] Found 124 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 84 hold buffers.
   after hold: setup WNS -0.088 ns, TNS -0.549 ns, hold WNS slow 0.097 ns, fast 0.053 ns
   94 cells added by the hold repair
   global route: setup WNS -0.088 ns, TNS -0.550 ns, hold WNS slow 0.108 ns, fast 0.034 ns

.. list-table::
   :header-rows: 1

   * - Figure at the end of global routing
     - release_1_2 (release 1.1's layout)
     - hold_stage on it
   * - Hold WNS, slow / fast
     - -0.109 / -0.054 ns
     - +0.108 / +0.034 ns
   * - Setup WNS
     - -0.088 ns
     - -0.088 ns
   * - Cells added at global routing for hold
     - none after the balancing
     - 84 hold buffers, and 10 cells of the slew repair behind them

The 10 further cells come from the slew repair that follows the hold buffers at the macros' data pins. Detailed routing and the repair on the routed database were not run on this copy, so the count of hold buffers that the routed repair still adds is left to the next full run. The Makefile now saves the balanced database as 9_balanced.odb and makes 9_global_route.odb from it by this stage.
