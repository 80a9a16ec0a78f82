Worst setup endpoints by path class
===================================

The tables list the 20 worst setup endpoints of mode func at the slow corner (1.08 V, 125 C, aging derate 1.10 on
cells), one path each, on the final layout with sign-off's extraction of it (``final_slow.spef``, capacitance at
1.12 times nominal). They were made by runs/measure/worst_endpoints.tcl, which reads the layout as the project's
timing session does and gives each path a class from its launching and capturing pins. Its order and slacks equal
the flow's own report of the 20 worst endpoints on release 1.0.

.. list-table::
   :header-rows: 1

   * - Class
     - release_1_0: paths, worst (ns)
     - slew_driver: paths, worst (ns)
   * - macro read (a macro's ``DOUT`` to its capture flop)
     - 15, +0.066
     - 0, +0.403 (from the macro table of runs/release_44aeed1.rst)
   * - decoder (``read_select`` or a capture flop through the bank mux and SEC-DED decoder to ``u_merge.transport_*``)
     - 3, +0.163
     - 3, +0.290
   * - merge select (``u_merge.head`` to the remaining counts, credits and the merge's clock gate enables)
     - 2, +0.243
     - 10, +0.288
   * - throttle (pair selection to the pair counts and bits)
     - 0
     - 3, +0.363
   * - lane (length bin to the previous-position delta)
     - 0
     - 4, +0.366

With the macros on leaves of their own, the macro reads left the list, and the merge select and decoder classes
now set the worst slack, at +0.288 and +0.290 ns. Both stand just above the +0.25 ns at which the repair on the
routed database stops, so the next limit is that repair's own aim: a path that it leaves above +0.25 ns is not
worked on further. In mode shift every clock runs at 50 ns, and the 20 worst endpoints there are the status
snapshot bounds of the crossing constraints (7.142 ns, clock latency ignored), from +3.485 ns in slew_driver and
+3.395 ns in release_1_0.

release_1_0
-----------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Class
     - Slack (ns)
   * - ``u_bucket_store.capture[146]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[2]``
     - macro read
     - +0.066
   * - ``u_bucket_store.capture[49]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_0_1.u_macro/A_DOUT[1]``
     - macro read
     - +0.131
   * - ``u_merge.transport_fixed[3]$_DFF_PN0_/D``
     - ``u_bucket_store.read_select[3]$_DFF_PN0_/Q``
     - decoder
     - +0.163
   * - ``u_bucket_store.capture[51]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_0_1.u_macro/A_DOUT[3]``
     - macro read
     - +0.189
   * - ``u_bucket_store.capture[52]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_0_1.u_macro/A_DOUT[4]``
     - macro read
     - +0.193
   * - ``u_bucket_store.capture[163]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[19]``
     - macro read
     - +0.201
   * - ``u_merge.transport_drop[3]$_DFF_PN0_/D``
     - ``u_bucket_store.read_select[3]$_DFF_PN0_/Q``
     - decoder
     - +0.212
   * - ``u_bucket_store.capture[145]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[1]``
     - macro read
     - +0.213
   * - ``u_bucket_store.capture[147]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[3]``
     - macro read
     - +0.217
   * - ``u_bucket_store.capture[162]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[18]``
     - macro read
     - +0.220
   * - ``u_bucket_store.capture[190]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[46]``
     - macro read
     - +0.222
   * - ``u_merge.transport_fixed[2]$_DFF_PN0_/D``
     - ``u_bucket_store.read_select[2]$_DFF_PN0_/Q``
     - decoder
     - +0.226
   * - ``u_bucket_store.capture[144]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[0]``
     - macro read
     - +0.228
   * - ``u_bucket_store.capture[161]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[17]``
     - macro read
     - +0.234
   * - ``u_bucket_store.capture[169]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[25]``
     - macro read
     - +0.242
   * - ``u_bucket_store.capture[165]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[21]``
     - macro read
     - +0.242
   * - ``merge_tail[16]$_DFFE_PN0P_/D``
     - ``u_merge.head[44]$_DFF_PN0_/Q``
     - merge select
     - +0.243
   * - ``merge_tail[17]$_DFFE_PN0P_/D``
     - ``u_merge.head[44]$_DFF_PN0_/Q``
     - merge select
     - +0.244
   * - ``u_bucket_store.capture[167]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[23]``
     - macro read
     - +0.250
   * - ``u_bucket_store.capture[174]$_DFF_PN0_/D``
     - ``u_bucket_store.u_bank_1_1.u_macro/A_DOUT[30]``
     - macro read
     - +0.251

slew_driver
-----------

The layout of run slew_driver, whose 20 worst endpoints are those of run release_44aeed1 to the picosecond.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Class
     - Slack (ns)
   * - ``u_merge.remaining[13]$_DFFE_PN0P_/D``
     - ``u_merge.head[49]$_DFF_PN0_/Q``
     - merge select
     - +0.288
   * - ``u_merge.transport_fixed[2]$_DFF_PN0_/D``
     - ``u_bucket_store.read_select[2]$_DFF_PN0_/Q``
     - decoder
     - +0.290
   * - ``_66700_/GATE``
     - ``u_merge.head[49]$_DFF_PN0_/Q``
     - merge select
     - +0.292
   * - ``u_merge.transport_drop[2]$_DFF_PN0_/D``
     - ``u_bucket_store.read_select[2]$_DFF_PN0_/Q``
     - decoder
     - +0.292
   * - ``u_merge.g_lane[1].credit[3]$_DFF_PN1_/D``
     - ``u_merge.head[49]$_DFF_PN0_/Q``
     - merge select
     - +0.296
   * - ``u_merge.remaining[15]$_DFFE_PN0P_/D``
     - ``u_merge.head[49]$_DFF_PN0_/Q``
     - merge select
     - +0.300
   * - ``_66702_/GATE``
     - ``u_merge.head[49]$_DFF_PN0_/Q``
     - merge select
     - +0.312
   * - ``u_merge.transport_drop[0]$_DFF_PN0_/D``
     - ``u_bucket_store.read_select[0]$_DFF_PN0_/Q``
     - decoder
     - +0.329
   * - ``_66698_/GATE``
     - ``u_merge.head[49]$_DFF_PN0_/Q``
     - merge select
     - +0.336
   * - ``_66707_/GATE``
     - ``u_merge.head[76]$_DFF_PN0_/Q``
     - merge select
     - +0.361
   * - ``u_throttle.pair_low_bits[12]$_DFF_PN0_/D``
     - ``u_throttle.g_lane[1].g_bank[0].g_slice[0].pair_select[2]$_DFF_PN0_/Q``
     - throttle
     - +0.363
   * - ``g_lane[2].u_lane.delta_previous[10]$_DFF_PN0_/D``
     - ``g_lane[2].u_lane.bin_code[1]$_DFF_PN0_/Q``
     - lane
     - +0.366
   * - ``g_lane[2].u_lane.delta_previous[11]$_DFF_PN0_/D``
     - ``g_lane[2].u_lane.bin_code[1]$_DFF_PN0_/Q``
     - lane
     - +0.377
   * - ``u_merge.g_lane[1].credit[2]$_DFF_PN0_/D``
     - ``u_merge.head[49]$_DFF_PN0_/Q``
     - merge select
     - +0.381
   * - ``merge_item[9]$_DFF_PN0_/D``
     - ``u_merge.head[49]$_DFF_PN0_/Q``
     - merge select
     - +0.382
   * - ``u_throttle.pair_low_bits[14]$_DFF_PN0_/D``
     - ``u_throttle.g_lane[1].g_bank[0].g_slice[0].pair_select[2]$_DFF_PN0_/Q``
     - throttle
     - +0.385
   * - ``g_lane[2].u_lane.delta_previous[13]$_DFF_PN0_/D``
     - ``g_lane[2].u_lane.bin_code[1]$_DFF_PN0_/Q``
     - lane
     - +0.387
   * - ``g_lane[2].u_lane.delta_previous[12]$_DFF_PN0_/D``
     - ``g_lane[2].u_lane.bin_code[1]$_DFF_PN0_/Q``
     - lane
     - +0.387
   * - ``_66683_/GATE``
     - ``u_merge.head[45]$_DFF_PN0_/Q``
     - merge select
     - +0.387
   * - ``u_throttle.pair_high_bits[14]$_DFF_PN0_/D``
     - ``u_throttle.g_lane[1].g_bank[0].g_slice[6].pair_select[2]$_DFF_PN0_/Q``
     - throttle
     - +0.390
