Clock trunk on Metal4 and Metal5
================================

The clock trunk of ``gienah_efc`` is routed on Metal4 and Metal5 at 0.40 um with double spacing (the specification,
Clock tree and power grid). Reaching that took several runs. The router kept taking lower layers near the pins,
and the repair on the routed database kept breaking or rerouting trunk nets. This record lists the runs in order,
each with its own record, and ends at the layout that was signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - What was tried
     - Trunk result
   * - route_first (runs/route_first.rst)
     - trunk rule on the flow's own list of trunk nets, one routing session for every net
     - 2,312 exceptions, 10.0 mm of trunk wire on Metal2 and Metal3
   * - route_gate_copies, eco_trunk_reroute (runs/route_gate_copies.rst, runs/eco_trunk_reroute.rst)
     - the repair on the routed database loads the trunk routed, then routes every trunk net afresh
     - 215 trunk nets left open, then 2,374 exceptions
   * - trunk_layers (runs/trunk_layers.rst)
     - causes on copies of route_first, and a Metal4-Metal5 pass of the trunk nets alone
     - 0 exceptions on the trunk nets alone, 2,053 on the whole design in one session, about 3,150 markers when
       routed after every other net
   * - release_a52df04 (runs/release_a52df04.rst)
     - trunk rule through the clock gates, idle buffers removed
     - 2,121 exceptions
   * - trunk_room (runs/trunk_room.rst)
     - third attempt: the trunk routed first and its room kept while the other nets are routed, then the trunk
       routed again into the room
     - stopped at 869 markers
   * - trunk_landings (runs/trunk_landings.rst)
     - fourth attempt: every via landing kept in the room too
     - stopped at 56 markers on the trunk layers alone, or 5,681 trunk segments on Metal2 and Metal3 with the
       whole signal range
   * - release_479b8f8 (runs/release_479b8f8.rst)
     - full run of the flow of that time
     - sign-off passed, own check 2,141 exceptions
   * - release_f1305bd, eco_trunk_nets (runs/release_f1305bd.rst, runs/eco_trunk_nets.rst)
     - fifth attempt: the trunk routed alone, its wires kept and attached again after the other nets
     - 88 exceptions, all on the 51 trunk nets that the repair changed, and 75 shorts against the router's
       patches, which the room had left out
   * - trunk_patches, eco_patched (runs/trunk_patches.rst, runs/eco_patched.rst)
     - the router's patches kept in the room
     - routing and LVS clean, 89 exceptions on the trunk nets that the repair changed
   * - release_db9c647, release_3bd71d1 (runs/release_db9c647.rst, runs/release_3bd71d1.rst)
     - leaf delay cells placed at global routing, so the repair on the routed database changes no trunk net
     - no exception, 12,263 trunk segments, 2,878 router patches on Metal4 and Metal5 counted apart

The method that held is the one of release_f1305bd with two corrections from the runs after it. The trunk is routed
alone on Metal4 and Metal5. Its wires, via landings and the router's patches are then lifted and kept as routing
obstructions, widened on Metal4 and Metal5 to the rule's spacing. Every other net is routed around them, and the
same wires are attached again. The leaf delay cells go in at global routing, so that the repair on the routed
database leaves the trunk alone.

In the signed-off layout the trunk's via stacks carry 2,878 patches on Metal4 and Metal5, 0.15 to 0.20 um wide.
Whether they fall under the 0.40 um width rule was open until the specification said what a trunk segment and a
via stack are. The stacks were then measured on the final database of run release_3bd71d1
(runs/trunk_via_stacks.rst). Every patch lies beside the current path and the layout meets the rule as settled.
