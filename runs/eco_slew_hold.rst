Routed-database stage with hold, slew and leaf fixes
====================================================

This run took the detailed-route database of run release_a52df04 and ran the routed-database stage of commit
8ced2f1 on it, then the finishing stages and the GDS (by hand, at 8 threads). The stage differs from a52df04 in
four places, each aimed at a miss of release_a52df04:

* hold is repaired once more after the constraints are read again, since the input delays follow the clocks' mean
  arrivals, which the leaf balancing moves;
* slew is repaired again on placement estimates with the scan enable and test mode free, since nets made by the
  stage's own repair have no extracted wire;
* a leaf buffer more than 100 um from the middle of its registers is moved to that middle (46 moved, among them
  the output queue's address leaves, 163 and 190 um away);
* the legalization holds only cells that kept both master and place, so that the moved buffers are legalized.

The first try stopped in legalization (``DPL-0033``, 42 cells off the site grid), because the moved buffers were
still held in place. With the last fix the stage added 202 cells, routed 2,196 nets again (2,824, 306, 266, 7,
then 0 markers) and two antenna rounds, in 43 minutes.

Sign-off ran without DRC, which takes about 80 minutes and did not fit the session; the DRC of release_a52df04's
layout passed, and this run changed about 2,200 of its nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_a52df04
     - eco_slew_hold
   * - Setup WNS, slow corner
     - +0.130 ns
     - +0.137 ns
   * - Hold WNS, fast corner
     - -0.002 ns, 2 endpoints
     - +0.008 ns
   * - Data pins over their slew limit, slow corner
     - 31, worst 0.938 ns
     - 10, worst 1.016 ns, nine on one net
   * - Clock pins over 150 ps, typical corner
     - 15, worst 160 ps
     - 0
   * - clk_core insertion / skew, slow (own check)
     - 2.153 / 0.314 ns
     - 2.266 / 0.430 ns
   * - Clock-trunk exceptions (own check)
     - 2,121
     - 2,170
   * - Cells (fill aside) / cell area
     - 53,796 / 1,352,608 um2
     - 53,845 / 1,353,354 um2

Sign-off passed setup and hold in both modes at every corner (the worst hold is now +0.008 ns at a lane input),
clock-pin slew at the typical corner, LVS, equivalence, RTL, routing, antennas, gate-level simulation, power
(34.67 mW) and IR drop (0.47% on VSS). Its verdict was SIGNOFF FAIL, because the pending rows for slack and clocks,
which this layout meets, were still in place, and electrical stayed open. ``--record`` wrote
runs/signoff.csv from this run. The project's own checks passed but for the clock trunks.

Nine of the ten pins over their slew limit are on a scan enable net, ``net19484``, from ``fanout19487`` (a sg13g2_buf_1) at
(796, 909) to seven capture registers near it and to ``u_bucket_store.capture[275]`` and its antenna diode about
340 um south. The placement estimate gives it 0.065 pF of wire and 0.617 ns, under the repair's target of 0.64 ns,
while the extracted wire has 0.118 pF and sign-off reads 1.016 ns. The estimate-based pass needs a larger margin,
or a pass on extracted wires, to catch such a net. The tenth pin is the output queue's
``u_out_queue.u_bank_0.u_macro/A_DIN[18]`` at 0.742 ns against the macro's own limit of 0.595 ns at the slow
corner. Its driver, a hold buffer below the bank, reaches the pin on the bank's far edge through 0.15 pF of wire.

The moved leaf buffers lengthened the trunk to them, and the leaf balancing, which reads the extracted wires from
before the move, did not see it, so skew of clk_core rose from 0.314 to 0.430 ns, inside the 0.6 ns limit. The 49
more trunk exceptions are on trunk nets that the stage routed again.
