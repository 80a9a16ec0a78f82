"""Database with a stripe of another net 0.30 um beside a trunk segment on Metal5"""

import sys

import odb

from trunk_case import TrunkCase

GAP_UM = 0.30
WIDTH_UM = 0.20
LENGTH_UM = 2.0

case = TrunkCase(sys.argv)
dbu = case.dbu

# Take a Metal5 segment at least 5 um long from a trunk net of the clock tree report
chosen = next(((net, box) for name, net, trunk in case.routed_trunks() for box in trunk.segments.get("Metal5", [])
               if max(box[2] - box[0], box[3] - box[1]) >= 5 * dbu), None)
if chosen is None:
    sys.exit(f"no trunk net of {case.report} has a Metal5 segment 5 um long in {case.database_path}")
net, box = chosen

# Lay the stripe along the segment's middle on a new special net
gap, width, half = round(GAP_UM * dbu), round(WIDTH_UM * dbu), round(LENGTH_UM * dbu / 2)
middle_x, middle_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
if box[2] - box[0] > box[3] - box[1]:
    stripe = (middle_x - half, box[3] + gap, middle_x + half, box[3] + gap + width)
else:
    stripe = (box[2] + gap, middle_y - half, box[2] + gap + width, middle_y + half)
probe = odb.dbNet_create(case.block, "trunk_spacing_probe")
probe.setSpecial()
odb.dbSBox_create(odb.dbSWire_create(probe, "ROUTED"), case.database.getTech().findLayer("Metal5"), *stripe, "STRIPE")
odb.write_db(case.database, case.target)
print(f"put trunk_spacing_probe on Metal5 {GAP_UM:.2f} um beside {net.getName()} at "
      f"({stripe[0] / dbu:.3f}, {stripe[1] / dbu:.3f}) in {case.target}")
