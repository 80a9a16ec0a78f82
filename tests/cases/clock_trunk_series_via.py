"""Database with a second Via2 0.25 um beside a trunk's via stack, joined to it through the landings"""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from clock_reports import read_report  # noqa: E402
from clock_trunks import Trunk, find_net, trunk_nets  # noqa: E402

SHIFT_UM = 0.25

database_path, report, target = sys.argv[1], sys.argv[2], sys.argv[3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Take the first Via2 of a trunk net from the clock tree report
_, rows = read_report(report)
trunk_names = sorted(name for names in trunk_nets(rows).values() for name in names)
chosen = None
for name in trunk_names:
    net = find_net(block, name)
    if net is None or net.getWire() is None:
        continue
    for via in Trunk("", name, net, dbu).vias:
        if (via["bottom"], via["top"]) == ("Metal2", "Metal3") and len(via["cuts"]) == 1:
            chosen = (net, via)
            break
    if chosen is not None:
        break
if chosen is None:
    sys.exit(f"no trunk net of {report} has a Via2 in {database_path}")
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
encoder.newPath(database.getTech().findLayer("Metal2"), "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(database.getTech().findVia(via["name"]))
encoder.end()
odb.write_db(database, target)
print(f"gave {net.getName()} a second {via['name']} at ({x / dbu:.3f}, {y / dbu:.3f}), {SHIFT_UM:.2f} um beside "
      f"its stack, in {target}")
