Global routing with repair on the routed estimate
=================================================

The first global routing of the repaired tree (the scratch run on the same scripts, no repair at this stage)
routed without overflow after the router's extra iterations, at 23% of the derated resources::

   Metal2          330079        169255           51.28%             0 /  0 /  0
   Metal3          576265        183107           31.77%             0 /  0 /  0
   Metal4          656512        138571           21.11%             0 /  0 /  0
   Metal5          759961         49404            6.50%             0 /  0 /  0

On the routed estimate its setup slack fell from +0.011 to -0.762 ns (TNS -99 ns) and hold to -0.171 ns (slow) and
-0.324 ns (fast). The worst setup paths were the drain start's fan-out to the bucket read addresses and the
throttle's histogram update, both long control nets that the placement estimate had read short. The worst hold
paths were in the output queue's handoff registers (``u_out_queue.u_bank_0.write_enable`` to ``written_last``).

The stage now repairs slew, setup and hold on the routed estimate inside an incremental global route, then repairs
antennas. The trunk keeps its rule throughout: 1,243 nets of the tree above the leaf buffers carry
``clock_trunk`` (0.40 um, 0.42 um spacing) and are routed on Metal4 and Metal5, with guides below Metal4 only at
their pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without repair (scratch)
     - With repair (build)
   * - overflow
     - 0
     - 0
   * - setup WNS (slow)
     - -0.762 ns
     - -0.084 ns
   * - setup TNS
     - -99.05 ns
     - -0.61 ns
   * - hold WNS slow / fast
     - -0.171 / -0.324 ns
     - 0.082 / 0.006 ns
   * - antenna violations after repair
     - 0 (79 diodes, 69 jumpers)
     - 0 (112 diodes, 64 jumpers)

The repair added 65 buffers for slew, 73 for setup and 107 hold buffers. The build's routed estimate before repair
was -0.649 ns (TNS -37.7 ns). The remaining -0.084 ns is left to the detailed route, whose extracted timing
usually reads better than the global route's estimate.
