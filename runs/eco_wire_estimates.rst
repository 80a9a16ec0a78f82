Wire estimates in the repair on the routed database
===================================================

The repair on the routed database reads the extracted parasitics of the routed layout at both corners. In release
1.0 it read them alone, so every net that the repair added or changed had no parasitics at all, and the tool fell
back on an empty wire load (``EST-0027 no estimated parasitics``). The first pass judged its new buffers as if they
drove their loads with no wire. Its worst path, the read of ``u_bucket_store.u_bank_1_1`` into
``u_bucket_store.capture[146]``, closed at -0.016 ns there and read -0.199 ns once the changed nets were routed and
extracted. Only the sizing in the slew pass brought it back to +0.079 ns.

The first pass now estimates the parasitics of the placed design first and then reads the extracted ones over them
(flow/eco.tcl). Nets that keep their routes keep their extracted parasitics, and each net that the repair adds or
changes is estimated again from its pins' places. The slew pass goes on reading the extraction alone, because it
only sizes cells.

Replay on release 1.0's routed database
---------------------------------------

The stage was run again at 8 threads on a copy of run release_1_0's build, from its routed database
(``10_detail_route.odb``), with the new first pass and everything else of commit 86a767f, including its setup margin
of 0.15 ns. Figures are the stage logs' slow-corner setup on the path into ``capture[146]``, which was the worst
endpoint in each line:

.. list-table::
   :header-rows: 1

   * - Step
     - release_1_0
     - Replay with wire estimates
   * - First pass, after the slew repair (iteration 0 of the setup repair)
     - -0.016 ns
     - +0.021 ns
   * - First pass, after the setup repair
     - -0.016 ns (4 cells sized)
     - +0.086 ns (5 cells sized)
   * - Changed nets routed and extracted (start of the slew pass)
     - -0.199 ns
     - +0.084 ns

The first pass's figure now holds within 2 ps once the nets are routed, so the path no longer closes only in a later
pass.

The replay also showed a hazard of the slew pass. Its slew repair sized the hold delay cell ``hold18377`` on
``u_out_queue.launch_data[22]`` up to an ``sg13g2_buf_2``, which took about 0.3 ns out of the hold path into both
output queue banks' ``A_DIN[22]`` and left hold at -0.211 ns at the slow corner and -0.132 ns at the fast corner. The
slew pass had no hold repair after it, so the miss would have reached sign-off. The slew pass now repairs hold again
after its sizing. The replay was stopped after the routing of the slew pass, so no final database or sign-off of it
exists.
