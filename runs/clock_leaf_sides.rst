Clock leaves across a macro
===========================

Sign-off read 147 ps of clock-pin slew at the typical corner in releases 1.1 and 1.2, against its limit of 150 ps, at ``u_out_queue.launch_address[2]``. This record traces the cause on the final database of run release_1_2 and tries the fix in the tree stage alone (run leaf_sides_tree).

Cause
-----

The slew was read again as sign-off reads it, with the typical Liberty, sign-off's typical extraction at nominal capacitance, the func constraints and propagated clocks, and gave the same 147.3 ps. The seven slowest register clock pins above 70.3 ps all sit on leaves whose registers lie across a macro from their leaf buffer:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Slew, typical
     - Registers on the leaf
     - Routed leaf wire
     - Buffer to pin
     - Macro between
   * - ``u_out_queue.launch_address[2]`` and ``[1]``
     - 147.3 ps
     - 2
     - 800 um
     - 162 and 171 um
     - ``u_out_queue.u_bank_0``
   * - ``u_dl_reset.stage1`` and ``stage2``
     - 103.3 ps
     - 3
     - 774 um
     - 175 and 178 um
     - ``u_out_queue.u_bank_0``
   * - ``u_out_queue.launch_data[11]``
     - 93.6 ps
     - 6
     - 800 um
     - 243 um
     - ``u_out_queue.u_bank_0``
   * - ``u_bucket_store.launch_address[53]``
     - 70.3 ps
     - 2
     - 784 um
     - 178 um
     - ``u_bucket_store.u_bank_3_1``

Every other clock pin read 70.2 ps or less, and a leaf of 8 registers laid out as planned at most 53.1 ps. The leaf buffer ``clkbuf_2_0__f__31388_`` of the first row stands in the row below the queue's bank 0 and its two registers above it. The macro blocks Metal1 to Metal4, and Metal2 and Metal4 are the only vertical signal layers, so the net runs round the macro's east end: 800 um of wire for 162 um as the crow flies, 141 fF of wire against 10.2 fF of pins. The buffer's own output edge is 83.8 ps, and the wire takes it to 147.3 ps. The load (2 registers) and the drive (an ``sg13g2_buf_8`` whose input slew changes its output by about 0.5 ps) are not the cause.

Replaying the tree stage's log shows how it came about. The far-buffer move put the buffer at the middle of its 8 registers, inside the macro. The second stray pass measured from that spot, moved six registers 101 to 146 um away to other leaves and kept ``launch_address[1]`` and ``[2]`` at 96 and 87 um. The last legalization then put the buffer in the nearest row, below the macro. The flow's placement estimate takes the wire straight over the macro and read 34.7 ps for the same net, so nothing before routing showed it. The leaves of ``u_dl_reset`` and ``launch_address[53]`` went the same way.

Fix and trial
-------------

Building leaves with at most 7 sinks alone does not help, since the leaf had 2 registers, and a rerun of the tree stage with that change on the placed database of run release_1_2 left 5 registers on 4 leaves across a macro again. The tree stage now moves a leaf buffer to the side of a macro that holds most of its registers, measures stray registers from legal places and moves them only to leaves on their side, gives each register still across a macro a leaf of its own, and stops where any register is left across one. In run leaf_sides_tree, the tree stage alone on the same placed database, no register was left across a macro, six leaves were split, and five ``sg13g2_buf_8`` more than the 7-sink rule alone were placed. A what-if estimate with placement wires on the changed nets and sign-off's extraction elsewhere read 24.9 ps at ``launch_address[2]`` and 21.3, 17.5 and 21.8 ps at the other three leaves, with the worst pin at 79.2 ps on a leaf whose 7 registers spread over 595 um. The routed figure is left to the next full run.
