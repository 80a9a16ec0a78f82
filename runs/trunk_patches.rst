Trunk room with the router's patches kept
=========================================

Run release_f1305bd found 75 shorts and 399 spacing faults between other nets and the trunk, on Metal2 to Metal4
(runs/release_f1305bd.rst). The trunk's room had been kept from the shapes of its wire paths, which leave out the
rectangles that the router patches onto a wire. The 1,737 trunk nets carry 15,272 of them, most filling out the
minimum area at a via, about 0.57 um beyond it on Metal2 and Metal3. flow/trunk_routing.tcl now reads them from
the wire's encoding and keeps each as an obstruction, widened on Metal4 and Metal5 like the wires.

The run reused release_f1305bd's trunk session, whose routing does not depend on the change: its database was
loaded, the kept wires attached again, and the room kept anew. Every other net was then routed around it with
flow/detail_route.tcl, at 8 threads beside the sign-off of release_f1305bd::

   clock trunk: 1737 trunk wires lifted, room kept by 12027 wire, 44638 landing and 15272 patch obstructions
   17564, 2692, 1885, 24, 5, 5, then 0 markers, and 0 antenna faults after two rounds
   clock trunk: 1737 trunk wires attached, 71937 obstructions removed
   clock trunk: 0 trunk nets without wire, 0 with wire off the trunk layers

The sign-off command's routing and antenna groups were run on that database with ``--only routing,antenna -D
layout=10_detail_route_patched``::

   PASS  antenna      1 of 1 items passed, 60 s
   PASS  routing      6 of 6 items passed, 337 s
   SIGNOFF PARTIAL gienah_efc (not signed off): 2 passed; not run: ...

The project's clock-trunk report, run on the same database with a clock tree report of its own at the slow
corner, found no exception::

   1737 trunk nets: 12017 trunk segments, 0 pin stubs, 25405 vias, 10 patches
     Metal4     117168.1 um of wire
     Metal5      91133.4 um of wire
   clock trunk check passed: no exception

This is detailed routing only. The repair on the routed database, the GDS and the rest of the sign-off were not
run on it, and the repair will route the trunk nets that it changes over the whole signal range
(runs/eco_trunk_nets.rst).

At the time of this run the clock-trunk report read the wire paths only, so it did not list the router's patches
either, and never had. Read from the wire encoding with flow/trunk_routing.tcl on this database, they are::

   Metal2  0.2 x 0.57 um   6,172
   Metal3  0.2 x 0.57 um   6,174
   Metal4  0.2 um wide     about 2,400 (2,225 of 0.57 um, the rest 0.2 to 0.575 um long)
   Metal5  0.2 x 0.575 um    523

Each fills out the minimum area of a via landing. Those on Metal2 and Metal3 sit in the via stacks down to the pins.
Those on Metal4 and Metal5 are narrower than the rule's 0.40 um and longer than wide, so the report would list them
as exceptions under its own rule if it read them. The report's figures, here and in every earlier run, leave them
out, and whether a via landing's patch counts as a trunk segment is not settled.

Since commit 2d70e91 the report reads those rectangles from each wire's encoding too and lists them as patches,
with their layer and size; one longer than 1.0 um would be an exception. Run again on the same database and the
same clock tree report, it gave::

   1737 trunk nets: 12017 trunk segments, 0 pin stubs, 25405 vias, 15282 patches
     Metal4     117168.1 um of wire
     Metal5      91133.4 um of wire
   clock trunk check passed: no exception

with 2,400 patches on Metal4 and 526 on Metal5, all 0.2 um wide or less and at most 0.65 um long, and 12,346 on
Metal2 and Metal3. The report counts them as via landings, not as trunk segments, and says so in its rule; under
a reading of the width rule that takes in every shape of a trunk net, they are the open part of the trunk rule.
