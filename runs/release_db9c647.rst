Full run of the current flow (db9c647)
======================================

``make signoff`` at 8 threads in a clone whose build held only the synthesized netlist of run eco_patched (its
stamp unchanged). Make began at the floorplan, because the clock pins grew to 0.8 um (dc4ad18). The run was
started again three times as the flow was corrected, each time from the stage that changed:

* global routing twice: the leaf balancing first stopped the repair after it (EST-0104, 5a56d09) and then moved
  after the repair, in an incremental routing of its own (20abe0b). Detailed routing ran at 20abe0b.
* the first pass of the repair on the routed database ran at e53edf6. Commit 1b3346a added the scaled-parasitics
  file to that step's stamp, so the stamp changed while the inputs' content did not; the stamp was written anew
  and the database's date set after it, and the step was not run again. Its extraction log was overwritten by a
  start that was stopped at once.
* the slew pass ran twice: at 1b3346a it stopped on RSZ-0074 before saving, and at db9c647 it ran to the end.

Every stage's inputs at db9c647 have the content with which that stage ran, so a clean checkout of db9c647 builds
the same stages.

Clock tree and global routing
-----------------------------

The second stray-sink pass, after the far leaf buffers moved, moved 62 more flops, among them
``u_out_queue.write_address[0]`` from 196 um to 86 um of its leaf. On the global routes the repair left setup WNS at
-0.202 ns and hold at +0.089 / +0.029 ns, and ``clk_core`` skew at 0.496 ns, so the leaf balancing found no leaf to
delay and added no cell. 1,773 trunk nets carry the trunk rule.

Detailed routing
----------------

::

   clock trunk: routing 1773 trunk nets on Metal4-Metal5, 51522 other unrouted nets held back
   clock trunk: 0 markers, 0 trunk nets without wire, 0 with wire off the trunk layers
   clock trunk: 1773 trunk wires lifted, room kept by 12271 wire, 45533 landing and 15362 patch obstructions
   detailed route: 0 markers (16,559, 2,737, 1,886, 18, 0; one antenna round: 462, 35, 26, 0)
   clock trunk: 1773 trunk wires attached, 73166 obstructions removed
   clock trunk: 0 trunk nets without wire, 0 with wire off the trunk layers

Repair on the routed database
-----------------------------

With the routed parasitics read at 1.12 (slow) and 0.88 (fast) times nominal capacitance, the routed database
started at setup +0.055 ns and hold +0.080 / +0.022 ns, and ``clk_core`` skew 0.432 ns, so no leaf was delayed and
no trunk net changed. The first pass added 129 cells (84 of them hold buffers) and routed 331 nets again around the
trunk's room (653, 171, 141, then 0 markers, and two antenna rounds). It judged the nets of its new buffers without
wire: it ended at -0.016 ns on a macro read path (``u_bucket_store.u_bank_1_1.u_macro`` to
``u_bucket_store.capture[146]``), which read -0.199 ns once extracted, behind a ``sg13g2_buf_1`` (``wire19338``)
that it had put on the long net to the capture flop. The slew pass then upsized three cells on the extracted wires
(that buffer to ``sg13g2_buf_8``), which brought setup to +0.079 ns, buffered one slew pin and routed 8 nets again
with 0 markers. No trunk net changed in either pass::

   clock trunk: 0 changed trunk nets routed with the other nets
   clock trunk: 0 trunk nets with wire off the trunk layers

The final report of the flow, on the scaled parasitics: setup WNS +0.066 ns, hold WNS +0.162 ns (slow) and
+0.057 ns (fast).


Sign-off
--------

The sign-off command ran in full on the final database and GDS, and passed every group::

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          (notes: black boxes, not checked inside: the kit's two SRAM macros; density was not checked)
   SIGNOFF PASS gienah_efc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock group does not apply in a clone outside the project's own folder, and passes in the project's folder.
A second run on the same layout, ``signoff run --only bench,size,placement,slack,sdc,exceptions,constrained,power,routing
--record``, passed those nine groups again and wrote their 14 figures to runs/signoff.csv. The figures of the full run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +0.066 ns, ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[2]`` to ``u_bucket_store.capture[146]``
   * - hold slack, fast corner
     - +0.034 ns, ``lane0_data[20]`` to ``g_lane[0].u_lane.pin_data[20]``
   * - clock-pin slew, typical corner
     - 139 ps, ``bucket_read_valid[2]``
   * - clock latency, skew, port skew (sign-off's figures)
     - 1.842 ns, 0.405 ns, 0.240 ns
   * - worst data slew, slow corner
     - 0.758 ns at ``bucket_write_data[143]`` D, against 0.8 ns
   * - power, IR drop
     - 34.32 mW, 0.43%
   * - placed cells, cell area, utilization
     - 53,684, 1,350,144 um2, 56.2%
   * - wire length
     - 3,702,599 um
   * - DRC, LVS, router markers
     - 0, clean, 0

The project's own checks
------------------------

All passed: scan shift through every chain, four-state reset state, clock slew (0.343 ns worst, slow corner, at
``clk_core_lane_3_junction/A``), insertion delay and skew (``clk_core`` 2.226 ns and 0.432 ns, ``clk_fab`` 1.213 and
0.178, ``clk_dl`` 1.200 and 0.159, slow corner, with the macro clock pins as sinks), utilization (56.2%), TopMetal2,
the aging derates, and the clock-trunk report::

   1773 trunk nets: 12263 trunk segments, 0 pin stubs, 25887 vias, 15370 patches
     Metal4     117828.4 um of wire
     Metal5      91846.8 um of wire
   clock trunk check passed: no exception

Of the patches, 2,376 lie on Metal4 and 502 on Metal5, 0.15 to 0.20 um wide and at most 0.58 um long, and 12,484 on
Metal2 and Metal3, all router fills at via landings; the report counts them as via landings (runs/trunk_patches.rst).

``make views`` then wrote the GDS, LEF, Liberty at both corners, netlist, SPEF and SDC from the same build, and
``make layout-image`` drew runs/gienah_efc_routed.png from its GDS.
