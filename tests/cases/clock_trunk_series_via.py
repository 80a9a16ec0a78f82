"""Database with a second Via2 0.25 um beside a trunk's via stack, joined to it through the landings"""

import sys

import odb

from trunk_case import TrunkCase

SHIFT_UM = 0.25

case = TrunkCase(sys.argv)
dbu = case.dbu

# Take the first Via2 of a trunk net from the clock tree report
chosen = next(((net, via) for name, net, trunk in case.routed_trunks() for via in trunk.vias
               if (via["bottom"], via["top"]) == ("Metal2", "Metal3") and len(via["cuts"]) == 1), None)
if chosen is None:
    sys.exit(f"no trunk net of {case.report} has a Via2 in {case.database_path}")
net, via = chosen

# Place a copy of it along its Metal2 landing, so that the two landings overlap and the cuts don't
cut = via["cuts"][0][1]
landing = next(box for layer, box in via["landings"] if layer == "Metal2")
x, y = (cut[0] + cut[2]) // 2, (cut[1] + cut[3]) // 2
if landing[2] - landing[0] > landing[3] - landing[1]:
    x += round(SHIFT_UM * dbu)
else:
    y += round(SHIFT_UM * dbu)
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(case.database.getTech().findLayer("Metal2"), "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(case.database.getTech().findVia(via["name"]))
encoder.end()
odb.write_db(case.database, case.target)
print(f"gave {net.getName()} a second {via['name']} at ({x / dbu:.3f}, {y / dbu:.3f}), {SHIFT_UM:.2f} um beside "
      f"its stack, in {case.target}")
