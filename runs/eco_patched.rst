Routed-database repair and sign-off on the patched trunk room (63e0642)
======================================================================

``make signoff`` at commit 63e0642, at 8 threads, in a clone whose build held run release_f1305bd with the detailed
routing of run trunk_patches in place (runs/trunk_patches.rst). That detailed routing reused release_f1305bd's trunk
session, so its stamp had been written from the inputs at commit ca4decd, whose detailed-routing inputs 63e0642
shares. Make began at the slew pass of the repair on the routed database; the first pass had ended in the clone
before (0 markers). It is not a run from a clean checkout.

Repair on the routed database
-----------------------------

The leaf balancing again put 46 delay cells ahead of ``clk_core`` leaf buffers (skew 0.632 ns before it, with
``u_out_queue.write_address[0]`` the latest sink at 2.386 ns), which changed 51 trunk nets::

   clock trunk: 51 changed trunk nets routed with the other nets
   detailed route: 601 unrouted nets
   detailed route: 0 markers
   clock trunk: 51 trunk nets with wire off the trunk layers

The slew pass routed 2 nets with 0 markers. The flow's final report, on parasitics read at nominal capacitance at
both corners, gave setup WNS +0.141 ns and hold WNS +0.022 ns (slow) and +0.030 ns (fast).

Sign-off
--------

::

   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.04424 ns (at least 0), u_bucket_store.read_select[1]$_DFF_PN0_/Q to
         u_merge.transport_drop[1]$_DFF_PN0_/D; 1 of 27283 endpoints miss
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row gienah_efc:routing: remove the row
   OPEN  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 227.07 ps (at most 150), u_out_queue.write_address[0]$_DFF_PN0_/CLK
         fail slew/shift/typ_1p20V_25C: the same pin
   FAIL  lvs          11 of 12 items passed
         fail pending/*: nothing fails under the pending row gienah_efc:lvs: remove the row
   OPEN  drc          3 of 5 items passed
         fail rule/M2.d: 2 of 'Min. Metal2 area (µm²) = 0.144' at (885.60, 2313.06), (452.64, 2313.06)
         fail rule/M3.d: 1 of 'Min. Metal3 area (µm²) = 0.144' at (1668.17, 2119.74)
   FAIL  record       15 of 16 items passed
         fail setup_slack_ns: -0.04424, recorded as 0.13745 (within 0.143)
   SIGNOFF FAIL gienah_efc (not signed off): 23 passed; failed: routing, lvs, record; open: drc, slack, clocks

Routing and LVS are clean: with the patches kept in the trunk's room, no short or spacing fault is left, and those
groups fail only because their pending rows no longer match a miss. Hold is +0.015 ns; sign-off's clock figures are
latency 1.896 ns and skew 0.513 ns, port skew 0.416 ns, IR drop 0.48%, power 34.71 mW, 53,902 placed cells.

The three minimum-area faults are the clock pins themselves: ``clk_core`` and ``clk_fab`` on Metal2 at the north
edge and ``clk_dl`` on Metal3 at the east edge, each 0.2 by 0.6 um (0.12 um2), reached by the trunk's via stack
from Metal4 with no wire on the pin's layer. Commit dc4ad18 makes the clock pins 0.8 um deep (0.16 um2).

The setup miss is the one that sign-off's extraction explains: it writes the slow corner's capacitance at 1.12
times nominal and the fast corner's at 0.88 (the C_UNIT of its SPEF files; resistance and the values are those of
the flow's own extraction). The flow read nominal values at both corners, so it closed with 0.141 ns to spare.
Read with the slow corner scaled, the same database shows the endpoint at -0.044 ns, the sign-off figure. Since
commit e53edf6 the repair on the routed database, its slew pass and the final report read scaled copies.

The clock-pin slew is the flop left 190 um from its leaf buffer; commit 8862e6e moves stray sinks again after the
far leaf buffers move.

The project's own checks
------------------------

Scan shift, reset state, clock slew (worst 0.268 ns, at the same flop), insertion delay and skew (clk_core 2.386 ns
and 0.517 ns at the slow corner), utilization (56.3%), TopMetal2 and the derates passed. The clock-trunk report
found 89 exceptions, on the 51 trunk nets that the repair changed.
