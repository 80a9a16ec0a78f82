Full sign-off with the trunk routed first and kept (f1305bd)
============================================================

This was the fifth attempt at keeping every clock trunk segment on Metal4 and Metal5, run as ``make signoff`` in a
clone at 8 threads. The clone had been built in full at commit 479b8f8 (run release_479b8f8), and was moved to the
new flow, so make began again at the clock tree stage and reused synthesis to placement, whose content stamps were
unchanged. Three commits were made while it ran:

* 5e13888, the new flow. Detailed routing routes the trunk alone on Metal4 and Metal5 (flow/trunk_route.tcl),
  lifts its wires into the database with their room kept as routing obstructions, routes every other net around
  that room and attaches the same wires again (flow/detail_route.tcl). The far leaf buffers move to their registers
  in the clock tree stage instead of in the repair on the routed database.
* f308a11, after the repair stage stopped on a variable that the leaf balancing reads and that the move had taken
  away. Only that stage ran again.
* f1305bd, after the repair stage's trunk nets did not route on Metal4 and Metal5 alone (runs/eco_trunk_nets.rst).
  That stage was split into three stamped steps. Its first step's database was kept: its inputs were unchanged, so
  its new stamp was written from them and the database's date set to the stamp's. Make then ran the rest.

Detailed routing
----------------

The trunk session routed the 1,737 trunk nets alone in 39 minutes, with three antenna rounds::

   clock trunk: routing 1737 trunk nets on Metal4-Metal5, 51512 other unrouted nets held back
   clock trunk: 0 markers, 0 trunk nets without wire, 0 with wire off the trunk layers
   clock trunk: 1737 trunk wires lifted, room kept by 12027 wire and 44638 landing obstructions

The other 51,512 nets were then routed around the room in 43 minutes (17,384, 2,724, 1,950, 24, 5, 5, then 0
markers, and 0 antenna faults after two rounds), and the trunk wires were attached again::

   clock trunk: 1737 trunk wires attached, 56665 obstructions removed
   clock trunk: 0 trunk nets without wire, 0 with wire off the trunk layers

Repair on the routed database
-----------------------------

The leaf balancing added 46 delay cells ahead of ``clk_core`` leaf buffers, because the skew was 0.635 ns before it.
This changed 51 trunk nets, which were routed with the other 557 changed nets over the whole signal range (791,
330, 320, 1, then 0 markers). The second pass resized one cell and routed 2 nets.

Sign-off
--------

The run took about five hours from its first start to the end of the own checks, with the stops above, of which
the sign-off command took 65 minutes. It gave SIGNOFF FAIL, and the project's clock-trunk check failed::

   SIGNOFF FAIL gienah_efc (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, record; not applicable: lock, frozen, rebuilt, levels, faults
   1783 trunk nets: 12022 trunk segments, 171 pin stubs, 25599 vias, 11 patches
   clock trunk check FAILED: 88 exceptions

.. list-table::
   :header-rows: 1

   * - Figure
     - release_479b8f8
     - release_f1305bd
   * - Sign-off verdict
     - PASS
     - FAIL (routing, DRC, LVS, slack, clocks, record)
   * - Setup WNS, slow corner
     - +0.137 ns
     - -0.072 ns, 1 endpoint (``u_bucket_store.read_select[1]`` to ``u_merge.transport_drop[1]``)
   * - Hold WNS
     - +0.008 ns
     - +0.019 ns
   * - Clock pins over 150 ps, typical corner
     - 0, worst 123 ps
     - 1, 227 ps at ``u_out_queue.write_address[0]``
   * - clk_core insertion / skew, slow (own check)
     - 2.267 / 0.431 ns
     - 2.386 / 0.516 ns
   * - Clock slew at every tree pin (own check)
     - 0.284 ns
     - 0.268 ns
   * - Clock-trunk exceptions (own check)
     - 2,141 (6.6 mm on Metal2, 10.4 mm on Metal3)
     - 88 (321 um on Metal2, 280 um on Metal3)
   * - Routing (sign-off)
     - clean
     - 75 shorts, 399 spacing faults
   * - DRC
     - clean
     - M2.b 350, M3.b 8, M4.b 40, M2.d 2, M3.d 1
   * - Power, workload run
     - 34.66 mW
     - 34.71 mW

The other groups passed, among them electrical, antennas, IR drop, equivalence and gate-level simulation, and the
other own checks passed (scan shift, reset state, clock slew, insertion delay and skew, utilization 56.3%,
TopMetal2, derate). The record group failed only because setup slack fell below the figure in runs/signoff.csv.

All 88 trunk exceptions lie on 36 of the 51 trunk nets that the repair changed. 31 of them are new nets of a few
microns from a delay cell to its leaf buffer, such as ``clkbuf_2_0__f__31079__leaf_delay_1_0_clock``, routed on
Metal2 and Metal3. The other 1,732 trunk nets kept the wires of the trunk session.

The clock-pin slew miss is at a flop whose leaf net reaches it 190 um from its buffer, while the other two sinks of
that net lie beside the buffer. The stray sinks are moved in the clock tree stage before the far leaf buffers are
moved, so a buffer that moves towards most of its registers can leave one behind. The setup miss was not traced.
The two minimum-area faults at the north edge and the one near the east edge were not traced either.

The cause of the routing faults is that the trunk's room was kept from its wire paths only. The router also
patches rectangles onto a wire, mostly to fill out the minimum area at a via, about 0.57 um beyond it on Metal2
and Metal3, and the wire path iterator skips them. The 1,737 trunk nets carry 15,272 such patches, which were not
kept, so other nets were routed over and beside them::

   fail shorts: 75 shorts: clock_gate_delay_189_1_clock to net11493 on Metal2 at 115.200 1312.945 um, ...

``clock_gate_delay_189_1_clock`` has a Metal2 patch from 115.1, 1312.87 to 115.3, 1313.44 um, across the wire of
``net11493`` at y 1312.82 to 1313.02 um. The room now keeps every patch as well (run trunk_patches).
