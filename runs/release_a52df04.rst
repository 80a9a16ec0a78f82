Full sign-off from a clean checkout of a52df04
==============================================

``make signoff`` ran on a fresh clone of commit a52df04 with an empty build folder: synthesis to GDS at 8 threads,
then ``signoff run`` in full and the project's own checks. It took 212 minutes, 80 of them in sign-off, where DRC
is the longest check. The flow of this commit is the first to run whole with the test-pin slew repair at every
stage, the trunk rule on the nets into clock gates, the removal of idle clock buffers, the 0.15 ns setup margin of
the routed-database stage and its bracket-free port-buffer names.

Detailed routing ended with 0 markers after 75 minutes. The routed-database stage added 158 cells, routed 2,069
nets again (2,159, 201, 190, 1, then 0 markers) and ended at +0.156 ns of setup and +0.001 ns of hold at the fast
corner on the flow's own extraction.

The verdict was SIGNOFF FAIL::

   SIGNOFF FAIL gienah_efc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_trunk_reroute
     - release_a52df04
   * - Setup WNS, slow corner
     - -0.116 ns
     - +0.130 ns
   * - Hold WNS, fast corner
     - +0.027 ns
     - -0.002 ns, 2 endpoints
   * - Data pins over their slew limit, slow corner
     - 107, worst 1.481 ns
     - 31, worst 0.938 ns
   * - Clock pins over 150 ps, typical corner
     - 15, worst 237 ps
     - 15, worst 160 ps
   * - clk_core insertion / skew, slow (own check)
     - 2.150 / 0.414 ns
     - 2.153 / 0.314 ns
   * - Clock-trunk exceptions (own check)
     - 2,374
     - 2,121 (982 on Metal2, 1,139 on Metal3)
   * - Power, workload run / IR drop, worst rail
     - 34.8 mW / 0.48%
     - 34.66 mW / 0.47% (VSS)
   * - DRC, LVS, routing, antennas
     - clean
     - clean (DRC with the SRAMs as black boxes, density not checked)

The setup margin closed the decoder path. Design, size, bench, structure, placement, antenna, grid, parasitics,
corners, equivalence, crossings, macros, coverage, exceptions, constraints, SDC, routing, mutants, gate-level
simulation, power, RTL, IR, LVS, DRC and goals passed. The project's own checks passed for scan shift through all
26 chains, four-state reset state, clock slew (0.284 ns worst), insertion delay and skew, utilization (56.3%),
TopMetal2 and the aging derate, and failed for the clock trunks.

The misses, as read from the reports:

* Hold, -0.002 ns at the fast corner on ``lane3_eof`` into ``g_lane[3].u_lane.pin_eof``. The input delay follows
  the clock's mean arrival, which the leaf balancing of the routed-database stage moved after the stage had read
  its constraints, so the stage's own hold repair saw a few picoseconds more slack here than sign-off.
* Slew, 0.938 ns at ``A_DIN[45]`` of bank 0, whose limit is 0.595 ns, and 1.04 ns on a scan enable net. Both nets
  were made by the routed-database stage's repair: it put a buffer (``wire19344``, ``fanout19487``) on a long
  routed net, and the net that the buffer drives had no extracted wire in that session, so it looked short. The
  stage's slew report before its repair had one such pin.
* Clock-pin slew at the typical corner, 160 ps worst, on leaf nets of the output queue's address registers. Their
  leaf buffers sit about 170 um south of them, across bank 0 of the queue, where the tree builder left them.
* The run wrote no ``runs/signoff.csv`` figures for drain cycles, power and wire length, and its setup figure moved
  from the recorded -0.116 ns, so the record check failed.
* Clock trunks: 2,121 segments on Metal2 and Metal3, all on nets that carry the trunk rule. The narrow segments and
  idle buffers of eco_trunk_reroute are gone.

The routed-database stage now repairs hold once more after the leaf balancing and repairs slew again on placement
estimates with the test pins free, and it moves a leaf buffer that lies more than 100 um from the middle of its
registers to that middle (run eco_slew_hold).
