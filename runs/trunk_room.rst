Clock trunks routed first, with their room kept
===============================================

This was the third attempt at keeping every trunk segment on Metal4 and Metal5, after the separate trunk pass on
a fully routed design stalled at about 3,150 markers (runs/trunk_layers.rst). It ran on a copy of the global-route
database of run release_a52df04 (1,739 trunk nets with the rule), at 6 threads, in three sessions:

1. The trunk nets alone, with every other net's guides held back and the signal range at Metal4 to Metal5, on
   empty upper layers.
2. Each trunk wire turned into a routing obstruction, widened by the rule's extra spacing (0.21 um), and the trunk
   wires destroyed. Every other net then routed with the full range and the trunk guides held back.
3. The obstructions removed, and the trunk nets routed again on Metal4 to Metal5, fresh in a session of their own
   (the router breaks a trunk net that it loads routed and then touches, runs/eco_trunk_reroute.rst).

Session 1 met its aim: 0 markers and no trunk wire below Metal4 in 14 minutes. Session 2 routed the rest in 48 to
59 minutes with 0 markers after antenna repair, as fast as the normal detailed route.

Session 3 had not converged when it was stopped. In the first try only the wide wires were kept, and the trunk's
via stacks down to its pins met wires that session 2 had put on Metal2 and Metal3::

   [INFO DRT-0199]   Number of violations = 8850.
   Viol/Layer      Metal1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0    252      0    163      0   1121      0    207
   Short                0   1569     77   3293     86    707     26    248

The second try also kept each via landing and pin stub below Metal4 (24,603 obstructions beside 11,886 for the
wires). The lower layers then cleared, but Metal4 did not::

   [INFO DRT-0199]   Number of violations = 1132.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4 Metal5
   Metal Spacing       57      0     56      0    510     11
   Short               20      0     35      0    441      0

.. list-table::
   :header-rows: 1

   * - Session 3, markers after iteration
     - 0
     - 1
     - 2
     - 3
   * - Wide wires kept
     - 8,850
     - about 7,600 (stopped)
     -
     -
   * - Wires, via landings and stubs kept
     - 3,455
     - 1,180
     - 1,132
     - 869 at 70% of the iteration (stopped after 80 minutes in the session)

Two causes remain. The Metal4 landings of via stacks that run from a Metal5 wire down to a pin were not kept,
since the step kept via landings only below Metal4, and the rule's double spacing applies to them. And a net that
the router rips up in session 3 can only come back on Metal4 and Metal5, because the session's signal range holds
for every net, so the markers against other nets clear slowly. The next attempt should keep the via landings on
Metal4 and Metal5 with the rule's spacing as well. The attempt's scripts are not part of the flow, and the trunk
exceptions stay open at the figure of run release_a52df04 (2,121).
