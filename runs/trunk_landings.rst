Clock trunk with its via landings kept
======================================

This was the fourth attempt at keeping every trunk segment on Metal4 and Metal5. It repeated the three sessions of
run trunk_room (runs/trunk_room.rst) on a copy of release_a52df04's global-route database, at 6 threads, with the
two changes that that run's record called for:

* Every via landing of the trunk is kept as an obstruction, and those on Metal4 and Metal5 are widened by the
  rule's extra spacing like the wires. The room was kept by 11,886 wire and 44,655 landing obstructions (24,603
  landings in trunk_room).
* The last session, which routes the trunk again into its room, was tried once with the whole signal range, so
  that the other nets it rips up can move off Metal4 and Metal5, and once with the trunk layers alone.

The first session routed the 1,739 trunk nets alone on Metal4 and Metal5 with 0 markers and no trunk wire below
Metal4, in 13 minutes. The second routed every other net around the room in 41 minutes (17,115, 2,866, 1,883, 28,
5, 5, then 0 markers, and 0 after two antenna rounds).

With the whole signal range the last session converged in 46 minutes (1,651, 45, 35, then 0 markers, and 0 after
two antenna rounds), but the router reached the pins through the lower layers: 1,549 of the 1,739 trunk nets had
wire below Metal4, 2,916 segments on Metal2 and 2,765 on Metal3 (5.5 mm and 9.4 mm), which is more than the normal
flow leaves (2,170 segments).

With the trunk layers alone the markers fell faster than in trunk_room, and on every layer, but slowly at the end:

.. list-table::
   :header-rows: 1

   * - Last session, markers after iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - trunk_room (landings below Metal4 kept)
     - 3,455
     - 1,180
     - 1,132
     - 869 at 70% (stopped)
     -
   * - trunk_landings (every landing kept)
     - 2,796
     - 290
     - 146
     - 82
     - 56

Iterations 3 and 4 took about 20 and 45 minutes, and the session was stopped during iteration 5, after 111 minutes.
After iteration 4 the markers were spacing faults and shorts on Metal2 to Metal4::

   [INFO DRT-0199]   Number of violations = 56.
   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing       10      9     21
   Short                3      3     10

One more session was tried from the same global route: the trunk routed alone first (again 0 markers and no wire
below Metal4, in 11 minutes), its wires left in place, and every other net routed in the next session with the
trunk's guides held back, so that the router had no trunk net to route again. The markers stopped falling, almost
all of them spacing faults on Metal4 and Metal5, and the session was stopped after 44 minutes::

   [INFO DRT-0199]   Number of violations = 1031.
   Viol/Layer      Metal2 Metal4 Metal5
   Metal Spacing        7    781    241

.. list-table::
   :header-rows: 1

   * - Other nets around the trunk left in place, markers after iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - trunk_landings
     - 22,508
     - 3,222
     - 2,518
     - 1,046
     - 1,031

The trunk's wires were not routed again in that session, and its spacing faults on Metal4 and Metal5 stayed.

A likely cause of the slow end of the Metal4-Metal5 session is that a net which it rips up can come back only on
Metal4 and Metal5. A
session that routes the trunk on Metal4 and Metal5 and lets the nets it disturbs use every layer is what the router
would need, and set_routing_layers sets one range for every net of a session. The attempt's scripts are not part of
the flow, and the routed-database stage in this form never ran. The trunk target stays listed with the figure of
the release run.
