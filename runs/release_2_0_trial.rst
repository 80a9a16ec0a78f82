Run trial_2_0: release 2.0's flow to global routing
===================================================

Run trial_2_0 took the flow of commit 5dbf544 from an empty build folder through the hold stage (``make hold``, 8 threads), to judge the spare placement, the floorplan check, the leaves and the hold stage before detailed routing. It then went on to detailed routing in the same build folder (see the end of this record).

Spares
------

The insertion stage placed 78 clusters: 60 grid clusters with a ``clk_core`` flop, 2 with four ``clk_fab`` flops, 1 with a ``clk_dl`` flop, 10 grid clusters of gates only where fewer than 8 registers lie within 100 um, and the 5 channel clusters::

   spare clusters: 78, grid clk_core 60, grid no domain 10, grid clk_fab 2, grid clk_dl 1, channel no domain 5
   spare grid points: 14 shifted, 0 dropped as blocked, 15 with too little standard-cell area
   spare cells: 1397, 16284 um2, 3.53% of 39579 placed cells
   spare reach: worst 236.5 um at (1603.7, 2160.3), 86 of 33922 logic cells beyond 150 um

The reach is measured on the first placement, where the south-east is still empty. The 1,397 spares are 2.9% of the 48,629 cells of the placed database. Every spare stayed where it was put through both global placements and the detailed placement, and the constraint check passed with the 69 tied clock pins of the spare flops as the only unclocked register pins. The floorplan check of CI passed with 69 spare flops outside the chains and failed on its damaged floorplan, and the placed design filled 53.6% of the core (53.1% in release 1.2). The CI script on a clean clone of commit 2624964, which placed 79 spare flops in the grid of that commit, passed in 18 min 45 s.

Clock tree and leaves
---------------------

The tree stage gave one register across a macro a leaf of its own at each of three leaves, and left none across::

   3 leaves split and 0 leaf buffers moved at macros
   no register across a macro from its leaf buffer; farthest g_lane\[2\].u_lane.fifo_entry\[14\]$_DFF_PN0_/CLK at 408.7 um

The typical-corner clock-pin slew, read on the global routes with the typical Liberty and the func constraints, was at most 111.2 ps (``g_lane[1].u_lane.hist_length[3]``), and only that pin was over 100 ps. The farthest register above read 80.1 ps. On release 1.1's global routes the same reading had given 168 to 195 ps at the seven pins across a macro.

The spare check on the global-route database, with placement wires for the estimate, passed. Every one of the 69 spare flops has a leaf of its domain with room within 100 um, and 53 of them an ungated one::

   summary: 78 clusters, 1397 cells listed, 0 removed, 0 resized, 0 moved, 0 unlisted, 69 flops, 0 without a leaf, worst clock pin slew 47.6 ps at spare_c01_r06_flop_0/CLK, 0 over 150 ps, 0 failures

Each register-file cluster names one leaf of six sinks for its four flops, so only two of them can join it.

Hold stage
----------

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - release_1_2
     - trial_2_0
   * - Setup WNS, TNS after the stage's repair
     - +0.001 ns, 0
     - +0.001 ns, 0
   * - Hold buffers of the global-route repair
     - 70 and 1 (after shift)
     - 111
   * - Hold after the balancing, slow / fast
     - -0.109 / -0.054 ns, left to the routed database
     - -0.337 / -0.137 ns
   * - Hold buffers of the hold stage
     - none
     - 179, and 6 slew repair cells
   * - End of global routing: setup WNS, TNS
     - -0.088 ns, -0.549 ns
     - -0.114 ns, -1.766 ns
   * - End of global routing: hold, slow / fast
     - -0.109 / -0.054 ns
     - +0.059 / +0.047 ns
   * - Overflow
     - 0
     - 0
   * - Utilization (check-utilization)
     - 56.0%
     - 56.6%

The balancing delayed 10 leaves of ``clk_core``, and their registers missed hold by up to 0.337 ns, more than in release 1.1. The hold stage closed them before detailed routing. The worst setup endpoints at the end of global routing are clock-gate enables of lanes 2 and 3 (``g_lane[3].u_lane.record_read[0]`` to the gate ``_67083_``, -0.111 ns), the class that the repair on the routed database closed in release 1.1 from -0.088 ns at this stage. The routed utilization is expected near 56.8%, since release 1.1 grew by 0.13 points from global routing to its final database, which leaves about 0.2 points under the check's 57%.

Full run
--------

Run full_2_0 went on in the same build folder from the global-route database through detailed routing, the repair on the routed database, fill and GDS (``make finish gds``, 8 threads, 2 h from the end of global routing), with no router marker. The sign-off command then ran every group but DRC, coverage, mutants and the record (``--only``, its own output folder), and the project's own checks ran on the final database (``make -k own-checks``). A whole sign-off run with DRC was started beside it.

::

   final: setup WNS 0.144 ns, TNS 0.000 ns, hold WNS slow 0.144 ns, fast 0.041 ns
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_core_lane_0_tap_2_clock/X 9 (at most 8)
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL gienah_efc (not signed off): 25 passed; failed: electrical; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_2
     - full_2_0
   * - Setup, slow corner, func (sign-off)
     - +0.288 ns
     - +0.144 ns
   * - Hold, fast / slow corner (sign-off)
     - +0.060 / +0.112 ns
     - +0.060 / +0.144 ns
   * - Worst clock-pin slew, typical corner (sign-off clocks)
     - 147 ps
     - 79.6 ps
   * - Clock slew at every tree pin, slow corner (check-clock-slew)
     - 0.317 ns
     - 0.294 ns
   * - ``clk_core`` insertion and skew, slow (check-clock-latency)
     - 2.151 ns, 0.396 ns
     - 2.272 ns, 0.515 ns
   * - Cells, with spares, fill aside (check-utilization)
     - 53,912
     - 55,261
   * - Utilization (check-utilization)
     - 56.2%
     - 56.7%
   * - Hold buffers: global-route repair, hold stage, routed repair, slew pass
     - 70, none, 192 (release 1.1), 0
     - 111, 179, 203, 11
   * - Power, workload; static IR drop
     - 34.43 mW; 0.48%
     - 34.94 mW; 0.28%
   * - Drain of a full frame
     - 1,073 cycles
     - 1,073 cycles

Every own check passed: scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, the whole clock-trunk rule (no exception), TopMetal2, aging derate, and the spare check (78 clusters, 1,397 cells, nothing removed, resized, moved or connected beyond its ties and trees, 69 flops each with a leaf of its domain with room within 100 um, worst estimated spare clock-pin slew 51.7 ps). The sign-off groups structure, equiv, rtl, gatesim, crossings, constrained, LVS, routing, antenna, grid, ir and the goals (140 ps of typical clock-pin slew among them) passed with the spares in.

Three results were not as aimed:

- The electrical group failed on one clock buffer driving 9 leaves. The tree stage's split at macros hung a new leaf on the input net of the leaf it split, and that net, a tap's first buffer, already drove 8. The stage now splits clock nets over the fanout limit once more after that split. On this run's placed database the tree stage then buffered that net in two and left no clock net over the limit. Detailed routing has not run on that tree yet.
- Setup is +0.144 ns against the aim of +0.15 ns, at one path, ``u_bucket_store.read_select[0]`` to ``u_merge.transport_fixed[0]`` (the next is +0.253 ns). Its last net is 1,029 um of wire for about 490 um between the buffer above lane 1's macros and the flop in lane 1's pin channel, so it runs round a macro's end, as the clock leaves did. The repair on the routed database and its slew pass estimate such a net straight over the macro, and read the path at +0.237 and +0.251 ns, and the launch clock arrives 0.475 ns after the capture clock on it.
- The hold stage closed the hold of the global routes (+0.002 ns slow and -0.012 ns fast on the routed database before its repair), but the routed repair still added 203 hold buffers. Its setup pass moved hold to -0.078 ns slow and -0.031 ns fast, and its hold margin of 0.06 ns takes in every endpoint below that. The count of hold cells therefore did not fall against release 1.1's 192, and the stage's own 179 come on top.

``make -k test-own-checks`` on run full_2_0's final database (with the final database and GDS held as built, ``-o``) saw every own check fail on its bad input, the four spare check cases and the second clock slew case among them, except ``test-check-clock-slew``, whose weakened buffer still leaves its flops under 0.4 ns, as on releases 1.1 and 1.2 (a listed miss). The CI script passed on a clean clone of commit e965047 in 16 min 9 s.

The whole sign-off run on the same layout ended ``SIGNOFF FAIL gienah_efc (not signed off): 28 passed; failed: electrical, record``. DRC passed with the kit's extra rules (4,888 s), and so did coverage and mutants. The record failed because runs/signoff.csv still holds release 1.1's figures, which the release run records afresh.
