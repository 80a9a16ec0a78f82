Trunk nets changed by the repair on the routed database
=======================================================

In run release_f1305bd the trunk was routed alone on Metal4 and Metal5 and kept, and every other net was routed around
it, with no trunk wire below Metal4 (runs/release_f1305bd.rst). The repair on the routed database then changed 51
trunk nets. Its leaf balancing put 46 delay cells ahead of early leaf buffers of ``clk_core``::

   clk_core round 0: latest sink 2.386 ns, 32 of 2541 leaves delayed towards 1.886 ns
   clk_core round 1: latest sink 2.386 ns, 14 of 2541 leaves delayed towards 1.886 ns
   46 new trunk nets
   327 cells added, 608 nets to route again

Each delay cell makes a new trunk net of a few microns between itself and its leaf buffer, and changes the trunk net
that drove the buffer. Without the balancing, ``clk_core`` skew was 0.635 ns against the 0.6 ns limit, so the delays
are needed. Two ways of routing those nets on Metal4 and Metal5 alone were tried on the stage's database
(``11_eco_changed``), with the 1,732 unchanged trunk nets kept as in detailed routing.

The first routed the 51 nets among the finished wires of every other net, in the flow's own session at 8 threads. The
markers fell slowly, and the session was stopped after about an hour::

   257, 232, 207, 103, 79, 65, 58 markers after iterations 0 to 6

The second, at 6 threads, first took the wire off every other net with a shape inside a routing guide of the 51 nets
(1,608 nets), so that those nets would be routed again afterwards. The markers went 42, 20, 15, 12, 10, 10, then
stayed at 5 from iteration 6 until the session was stopped in iteration 17. A repeat with 10 iterations wrote the
router's report, in which all five are the new nets against the kept trunk room on Metal4::

   violation type: Short
       srcs: obstruction:  net:clkbuf_3_6_0_clk_core_lane_1_tap_3_clock_leaf_delay_1_0_clock
       bbox = (53.8300, 882.2050) - (53.9600, 882.6200) on Layer Metal4

The delay cells sit beside leaf buffers whose own trunk wires run overhead on Metal4, so the new nets find no free
Metal4 track within their guides.

Neither converged, so the flow now routes a trunk net changed by this repair together with the other changed nets over
the whole signal range (flow/eco_route.tcl). Those nets can leave trunk segments below Metal4, and the clock-trunk
report counts them. Balancing the leaves before detailed routing, on the global routes, would keep the trunk out of
this repair. That was not tried.
