Clock tree: latency balancer stops the session
==============================================

The first clock tree run built the core trunk by hand (head buffer, spine junctions, rib taps) and gave the tap
nets and the 366 gated nets to ``clock_tree_synthesis -clk_nets``. The tree builder finished every net and then
ended the session without an error message, right after its latency balancing step::

   [INFO CTS-0098] Clock net "u_bucket_store.g_lane\[3\].g_bank\[1\].u_capture_gate.gated_clk"
   [INFO CTS-0102]  Path depth 3 - 3
   [INFO CTS-0033] Balancing latency for clock

The clock name in the last line is empty: with ``-clk_nets`` the nets carry no SDC clock, and the balancer stops
on them. The tree is now built with ``-no_insertion_delay``, and the flow balances gated and ungated registers
itself with delay cells ahead of the ungated taps and the early clock gates (see ``cts_gate_trim.rst``).

A second run then looped in the trunk walk: the head buffer's own input was on the port net when the sinks were
collected, so it was moved onto a tap like a register. The sinks are now collected before the trunk buffers are
placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - tree with the tool's latency balancing
     - session ended at CTS-0033, no database
   * - ``-no_insertion_delay``, sinks collected first
     - tree built, figures in ``cts_trunk_estimate.rst``
