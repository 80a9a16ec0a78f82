Release 2.1 (24a3ae4)
=====================

Run release_2_1 laid release 2.1 out from synthesis, in a fresh clone placed beside the locked limits so that the
lock group applies, with a build folder that did not exist before the run, at 8 threads. Its RTL is release 2.0's
with the mend of the injection arming listed in the specification under RTL freeze, and its flow is release 2.0's.

Cause and mend
--------------

The core loads the injection lane and bits at the edge at which it flips the injection toggle, and a lane used to
register the toggle change one cycle later. An ``INJECT`` write that armed lane 0 again while its injection was
still armed could therefore reach the core one cycle before a bucket write of that lane. That write applied the new
bits under the earlier arming, and the toggle then armed the lane again, so the next write was flipped too. The
``ecc`` run now sweeps such a write over 29 ``clk_core`` offsets of a four-event burst, once after an arming that
flips nothing and once after an arming of bit 10 with a double flip written over it. On release 2.0's RTL the
sweep failed at one offset in each half::

   BENCH FAIL [395419.1 ns] INJECT 803f0500 written during a burst at offset 0: ECC counts 2 corrected and 0
   uncorrectable words, expected 1 and 0
   BENCH FAIL [562818.4 ns] INJECT 811e0500 written during a burst at offset 0: ECC counts 0 corrected and 2
   uncorrectable words, expected 0 and 1

The lane now takes a pending toggle change as its arming in the same cycle, so every bucket write applies the bits
of the arming that it acts for, and the write that uses an arming clears it (commit 53b8fce). Every offset then
gives exactly one injection, and the other eleven runs pass unchanged. The mend adds no register.

Layout
------

``make gds`` in the clone of commit 53b8fce built every stage to detailed routing in 46 min. The repair on the
routed database then stopped in its first setup move::

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 36 GRT-0703

Removing a buffer makes the global router merge the routes of the buffer's two nets, and on this database, whose
routes come from the detailed wires, it found no segment at the buffer's pin. Release 2.0's repair had removed no
buffer in that pass. Commit 3670e8c runs the routed repair's setup pass without buffer removal and leaves the other
repairs as they were. The clone was advanced to that commit, and make rebuilt from the routed repair by the content
of its inputs (22 min), so the stages before it ran once. Setup read +0.098 ns on the extracted wires before the
repair and +0.272 ns after it.

``signoff run --only bench,size,placement,slack,sdc,exceptions,constrained,power,routing --record`` recorded the
layout's figures in runs/signoff.csv (commit 24a3ae4). The clone was advanced to that commit, which changed no input
of a flow stage, and ``make signoff`` rebuilt no stage, ran the sign-off command in full (DRC with the kit's extra
rules 2,336 s) and every own check in 45 min, and make reported no error::

   PASS  mutants      2 of 2 items passed, 918 s
   PASS  gatesim      24 of 24 items passed, 998 s
   PASS  drc          3 of 3 items passed, 2336 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gienah_efc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Beside it on the same build ran ``make views RUN=release_2_1`` (manifest: commit 24a3ae4, run release_2_1) and
``make layout-image``. After it ran ``make -k test-own-checks``, scripts/liberty_compare.tcl at both corners, and
``signoff run --release`` with its own output folder, which ended ``SIGNOFF PASS gienah_efc: 30 passed`` with
nothing open (at a release of over 10,000 cells it leaves the kit's extra DRC rules out, which the make run
includes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_2_0
     - release_2_1
   * - Sign-off
     - SIGNOFF PASS, 30 groups
     - SIGNOFF PASS, 30 groups
   * - Synthesized cells, placed cells
     - 49,161, 55,097 (1,402 spares)
     - 49,909, 55,724 (1,403 spares)
   * - Utilization (check-utilization)
     - 56.8%
     - 56.9% (limit 57%)
   * - Setup, slow corner with the aging derate
     - +0.136 ns, ``u_bucket_store.read_select[1]`` to ``u_merge.transport_drop[1]``
     - +0.267 ns, ``lane1_data[30]`` to its port register
   * - Hold, fast and slow corner
     - +0.059 ns (``lane0_data[22]``), +0.167 ns
     - +0.060 ns (``bucket_read_address[21]`` to a capture register's scan input), +0.120 ns
   * - Clock-pin slew at the typical corner (sign-off)
     - 83.6 ps
     - 99.9 ps, at ``u_throttle.frame_threshold[2]``
   * - Clock slew at every tree pin (check-clock-slew)
     - 0.301 ns
     - 0.306 ns, at ``clk_core_lane_3_junction``
   * - Insertion delay, skew (clk_core, slow)
     - 2.140 ns, 0.382 ns
     - 2.231 ns, 0.474 ns
   * - Hold buffers (global route, hold stage, routed repair, slew pass)
     - 82, 114, 149, 12
     - 133, 143, 168, 6
   * - Power (workload), IR drop
     - 34.73 mW, 0.355% (VSS)
     - 34.31 mW, 0.407% (VSS)
   * - Crossings of mode func
     - 437
     - 437
   * - Mutants (default draw), coverage
     - 29 of 30 and 20 of 20, 99.2% and 98.2%
     - 30 of 30 and 20 of 20, 99.2% and 98.2%
   * - Spare flops with an ungated leaf within 100 um
     - 55 of 73
     - 50 of 74
   * - Liberty views against the block's own timing, with the derates
     - within 0.029 ns (slow), 0.009 ns (fast)
     - within 0.026 ns (slow), 0.007 ns (fast)

The clock tree came out a little worse than release 2.0's: the typical clock-pin slew rose from 83.6 to 99.9 ps
(sign-off's goal is 140 ps) and the ``clk_core`` skew from 0.382 to 0.474 ns, with the latest sink at
``u_out_queue.launch_data[5]``. Both stay inside their limits. The flow's tree settings are unchanged, so the change
comes from the new placement.

Both netlists have 13,175 flops. Of the 748 more synthesized cells most are buffers that synthesis mapped
differently (1,845 ``sg13g2_buf_2`` against 1,551, 864 ``sg13g2_buf_4`` against 610), while the mend itself adds a
few gates in each lane. The setup aim of +0.15 ns that release 2.0 missed is met. No change was aimed at release 2.0's worst
path: this layout differs by the mend and by the routed repair's setup pass, and the worst setup path is now an
event lane input, whose margin is set by the input budget.

What failed or went unchecked
-----------------------------

* The first build stopped in the routed repair on GRT-0703, as described above, and the layout was built in two
  steps of one clone. The stages that ran once were judged by the same content hashes that any rebuild uses, at
  the same 8 threads. No uninterrupted run from an empty build folder was made at commit 24a3ae4.
* The mend was laid out afresh, not as a metal-only change on release 2.0's routed database, so release 2.0's spare
  cells were not used and every mask changes.
* ``make -k test-own-checks`` saw every own check fail on its bad input, the spare cases among them, except
  ``test-check-clock-slew``, as in releases 1.1 to 2.0: its weakened buffer still leaves its flops at 0.155 ns,
  under 0.4 ns. The second bad input, on the trunk driver, failed as it should.
* 24 of the 74 spare flops have no ungated leaf within 100 um (18 of 73 in release 2.0).
* DRC density was not checked (the sign-off command's note). The SRAM macros are the kit's black boxes in DRC and
  LVS.
