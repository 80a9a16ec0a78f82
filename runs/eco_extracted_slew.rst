Slew repair on extracted wires
==============================

Run eco_slew_hold left ten pins over their slew limit at the slow corner: nine on one scan enable net that its
repair had made (1.016 ns against 0.8 ns) and an output queue data pin, ``u_out_queue.u_bank_0.u_macro/A_DIN[18]``
(0.742 ns against the macro's own 0.595 ns). Both were misjudged in the routed-database stage. The scan enable net
was judged on a placement estimate, and the stage's first repair, on extracted wires, saw the macro pin but did
not change its net.

The routed-database stage now ends with a second pass (flow/eco_slew.tcl). The database of the first pass is
extracted in a session of its own, and the pass reads those parasitics with the test pins free and runs the slew
repair again. It then puts a buffer beside each load pin still over its limit whose driver is within its own
limit, legalizes the changes and routes the changed nets and the trunk nets again.

This run took eco_slew_hold's routed-database output (its first pass) and ran the new pass on it, then finish,
GDS and ``signoff run --only timing`` (8 threads, by hand, in a copy of the working tree).

The first try ran only the repair. It resized ``fanout19487`` from sg13g2_buf_1 to sg13g2_buf_2, which cleared the
scan enable net, but it left the macro pin at 0.742 ns in sign-off. The repair reported the pin among three slew
violations and changed nothing on its net::

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0039] Resized 1 instances.

The net, ``net18026``, runs from a hold buffer (``hold18029``, sg13g2_buf_2) below bank 0 to the pin on the bank's
far edge and on to bank 1, with 0.15 pF of wire. The second try added the buffer beside the pin
(``buffered u_out_queue.u_bank_0.u_macro/A_DIN[18] on net18026``), moved 10.6 um by legalization, and routed 1,743
nets again (2,014, 22, 3, then 0 markers, no antenna violation) in 11 minutes.

.. list-table::
   :header-rows: 1

   * - Sign-off timing group
     - eco_slew_hold
     - eco_extracted_slew
   * - Setup WNS, slow corner
     - +0.137 ns
     - +0.137 ns
   * - Hold WNS
     - +0.008 ns
     - +0.008 ns
   * - Pins over their slew limit, slow corner
     - 10, worst 1.016 ns
     - 0
   * - Electrical items
     - open
     - all 19 pass; the pending row then fails, as it should, since nothing is left under it

The flow's own summary after the repair read 0.020 ns of hold at the fast corner, because a resized cell's nets
lose their extracted parasitics in that session. The extraction of the finished layout read 0.043 ns, and sign-off
+0.008 ns. Only the timing group of sign-off ran. DRC, LVS, routing and the project's own checks did not run on this
layout.
