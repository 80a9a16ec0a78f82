Release 2.0 (8aeb924)
=====================

Run release_2_0 laid release 2.0 out once, from synthesis, in a fresh clone placed beside the locked limits so that the
lock group applies, with a build folder that did not exist before the run, at 8 threads. Its RTL is release 1.2's with
the four mends listed in the specification under RTL freeze, and its flow is release 1.1's with the spare cells, the
hold stage and the clock leaves of at most 7 sinks kept on one side of every macro.

``make signoff`` in the clone of commit 1642e72 built every stage to GDS in 81 min. Sign-off's electrical group, run
alone on that layout, then found two bucket macro data pins over their slew limit::

   FAIL  electrical   17 of 20 items passed, 110 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bucket_store.u_bank_0_0.u_macro/A_DIN[42] 0.6487 ns
           (at most 0.5952), u_bucket_store.u_bank_0_1.u_macro/A_DIN[42] 0.6487 ns (at most 0.5952)

The slew pass on the routed database had met them. Its ``repair_design`` then split the net upstream and left a new
``sg13g2_buf_1`` (``wire19608``) 100 um further from the macros driving both pins, because on the extracted database
the nets that it creates have no wire and it judges them on wire load models (EST-0027). Commit 5f7c693 gives every
buffer that this repair adds a drive of 4. The make run was stopped before its sign-off, the clone advanced to that
commit, and make rebuilt the slew pass, its routing, the final stage and the GDS from the repaired database by the
content of their inputs (12 min). The pass then sized ``wire19607`` and ``wire19608`` to ``sg13g2_buf_4``, and the
electrical group passed with the worst macro data pin at 0.541 ns. ``signoff run --only
bench,size,placement,slack,sdc,exceptions,constrained,power,routing --record`` recorded the layout's figures in
runs/signoff.csv (commit 8aeb924).

The clone was then advanced to commit 8aeb924, which changed the testbench, the documents and the record but no input
of a flow stage, and ``make signoff`` ran again. It rebuilt no stage, ran the sign-off command in full (DRC with the
kit's extra rules 2,568 s) and every own check in 47 min, and ended with exit status 0::

   PASS  mutants      2 of 2 items passed, 1266 s
           note: survivor 8 (all): rtl/efc_frame.sv:60: g_lane[0].u_lane.frame_code is never reset
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gienah_efc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Beside it on the same build ran ``make views RUN=release_2_0`` (manifest: commit 8aeb924, run release_2_0),
``make layout-image``, ``make -k test-own-checks`` and ``signoff run --release`` with its own output folder, which
ended ``SIGNOFF PASS gienah_efc: 30 passed`` with nothing open (at a release of over 10,000 cells it leaves the kit's
extra DRC rules out, which the make run includes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, scan, power grid, placement with the spares
     - 7 min
   * - clock tree, repair, global routing with the leaf balancing, hold stage
     - 16 min
   * - clock trunk alone on Metal4 and Metal5, then detailed routing
     - 36 min (16 and 20)
   * - repair on the routed database (first pass, routing again, slew pass), final stage and GDS
     - 22 min, of which the slew pass onward (12 min) ran again on commit 5f7c693
   * - sign-off command and the project's own checks, beside the views, the release check and the tests of the own
       checks
     - 47 min

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_2
     - release_2_0
   * - Sign-off
     - SIGNOFF PASS, 31 groups
     - SIGNOFF PASS, 30 groups (no frozen layout)
   * - Synthesized cells, placed cells
     - 48,981, 53,912
     - 49,161, 55,097 (1,402 spares)
   * - Utilization (check-utilization)
     - 56.2%
     - 56.8% (limit 57%)
   * - Setup, slow corner with the aging derate
     - +0.288 ns
     - +0.136 ns, ``u_bucket_store.read_select[1]`` to ``u_merge.transport_drop[1]``
   * - Hold, fast and slow corner
     - +0.060 ns, +0.112 ns
     - +0.059 ns (``lane0_data[22]``), +0.167 ns
   * - Clock-pin slew at the typical corner (sign-off)
     - 147 ps
     - 83.6 ps
   * - Clock slew at every tree pin (check-clock-slew)
     - 0.317 ns
     - 0.301 ns, at ``clk_core_lane_3_junction``
   * - Insertion delay, skew (clk_core, slow)
     - 2.151 ns, 0.396 ns
     - 2.140 ns, 0.382 ns
   * - Hold buffers (global route, hold stage, routed repair, slew pass)
     - 70, none, 192 in release 1.1's routed repair
     - 82, 114, 149, 12
   * - Power (workload), IR drop
     - 34.43 mW, 0.48%
     - 34.73 mW, 0.355% (VSS)
   * - Crossings of mode func
     - 422
     - 437
   * - Mutants (default draw), coverage
     - 29 of 30 and 20 of 20, 99.2% and 98.2%
     - 29 of 30 and 20 of 20, 99.2% and 98.2%
   * - Spare flops with an ungated leaf within 100 um
     - no spares
     - 55 of 73

The one flop fewer on ``clk_fab`` (183 sinks) and the 24 more on ``clk_core`` (12,905 against 12,881) come from the
mends: the register file lost its ``ready_before`` flop, and each lane gained six flops for its second forced close.

What failed or went unchecked
-----------------------------

* Setup is +0.136 ns against release 2.0's aim of +0.15 ns, the second run in a row to miss it on a path from the
  bucket store's read select into the merge. Sign-off's limit is 0.
* ``make -k test-own-checks`` saw every own check fail on its bad input, the spare cases among them, except
  ``test-check-clock-slew``, as in releases 1.1 and 1.2: its weakened buffer still leaves its flops under 0.4 ns. The
  second bad input, on the trunk driver, failed as it should.
* 18 of the 73 spare flops have no ungated leaf within 100 um.
* DRC density was not checked (the sign-off command's note). The SRAM macros are the kit's black boxes in DRC and
  LVS.
* The layout was built in two steps of one clone, as described above, not in one uninterrupted run. The stages that
  ran once were judged by the same content hashes that any rebuild uses, at the same 8 threads.
