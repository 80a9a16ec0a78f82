"""Database with a stripe of another net 0.30 um beside a trunk segment on Metal5"""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from clock_reports import read_report  # noqa: E402
from clock_trunks import Trunk, find_net, trunk_nets  # noqa: E402

GAP_UM = 0.30
WIDTH_UM = 0.20
LENGTH_UM = 2.0

database_path, report, target = sys.argv[1], sys.argv[2], sys.argv[3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Take a Metal5 segment at least 5 um long from a trunk net of the clock tree report
_, rows = read_report(report)
trunk_names = sorted(name for names in trunk_nets(rows).values() for name in names)
chosen = None
for name in trunk_names:
    net = find_net(block, name)
    if net is None or net.getWire() is None:
        continue
    for box in Trunk("", name, net, dbu).segments.get("Metal5", []):
        if max(box[2] - box[0], box[3] - box[1]) >= 5 * dbu:
            chosen = (net, box)
            break
    if chosen is not None:
        break
if chosen is None:
    sys.exit(f"no trunk net of {report} has a Metal5 segment 5 um long in {database_path}")
net, box = chosen

# Lay the stripe along the segment's middle on a new special net
gap, width, half = round(GAP_UM * dbu), round(WIDTH_UM * dbu), round(LENGTH_UM * dbu / 2)
middle_x, middle_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
if box[2] - box[0] > box[3] - box[1]:
    stripe = (middle_x - half, box[3] + gap, middle_x + half, box[3] + gap + width)
else:
    stripe = (box[2] + gap, middle_y - half, box[2] + gap + width, middle_y + half)
probe = odb.dbNet_create(block, "trunk_spacing_probe")
probe.setSpecial()
odb.dbSBox_create(odb.dbSWire_create(probe, "ROUTED"), database.getTech().findLayer("Metal5"), *stripe, "STRIPE")
odb.write_db(database, target)
print(f"put trunk_spacing_probe on Metal5 {GAP_UM:.2f} um beside {net.getName()} at "
      f"({stripe[0] / dbu:.3f}, {stripe[1] / dbu:.3f}) in {target}")
