"""Database with a second Via4 at a trunk's layer change, shifted so that its cut sticks out of the Metal4 segment"""

import sys
from collections import defaultdict

import odb

from trunk_case import TrunkCase

# Import the check's shape readers after trunk_case, which puts scripts/ on the path
from clock_trunks import inside, pin_shapes, placed_via, rectangles, wire_shapes

SHIFT_UM = 0.12
CLEARANCE_UM = 1.5
CANDIDATES = 200

case = TrunkCase(sys.argv)
database, block, dbu = case.database, case.block, case.dbu
shift = round(SHIFT_UM * dbu)
clearance = round(CLEARANCE_UM * dbu)

# Find Via4 cuts where a trunk net changes layer, inside a Metal4 and a Metal5 segment
candidates = []
for name, net, trunk in case.routed_trunks():
    for via in trunk.vias:
        if (via["bottom"], via["top"]) != ("Metal4", "Metal5") or len(via["cuts"]) != 1:
            continue
        cut = via["cuts"][0][1]
        lower = [box for box in trunk.segments.get("Metal4", []) if inside(cut, box)]
        upper = [box for box in trunk.segments.get("Metal5", []) if inside(cut, box)]
        if lower and upper:
            candidates.append((net, via["name"], cut, lower[0]))
    if len(candidates) >= CANDIDATES:
        break
if not candidates:
    sys.exit(f"no trunk net of {case.report} changes layer through a Via4 in {case.database_path}")

# Keep the candidates with no shape of another net near them, so that only the cut's place is wrong
bucket = 10 * dbu
near = defaultdict(list)
for number, (net, name, cut, segment) in enumerate(candidates):
    near[(cut[0] // bucket, cut[1] // bucket)].append(number)
crowded = set()


def look(layer, box, owner):
    if layer not in ("Metal4", "Metal5"):
        return
    for gx in range((box[0] - clearance) // bucket - 1, (box[2] + clearance) // bucket + 2):
        for gy in range((box[1] - clearance) // bucket - 1, (box[3] + clearance) // bucket + 2):
            for number in near.get((gx, gy), ()):
                cut = candidates[number][2]
                if candidates[number][0].getId() != owner and box[0] < cut[2] + clearance \
                        and cut[0] - clearance < box[2] and box[1] < cut[3] + clearance \
                        and cut[1] - clearance < box[3]:
                    crowded.add(number)


for net in block.getNets():
    owner = net.getId()
    if net.getWire() is not None:
        for kind, first, second in wire_shapes(net.getWire()):
            if kind == "via":
                for layer, layer_kind, box in second:
                    look(layer, box, owner)
            else:
                look(first, second, owner)
        for layer, box in rectangles(net.getWire()):
            look(layer, box, owner)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                for layer, layer_kind, box in placed_via(sbox)[1]:
                    look(layer, box, owner)
            else:
                look(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), owner)
    for pin, layer, box in pin_shapes(net):
        look(layer, box, owner)
clear = [number for number in range(len(candidates)) if number not in crowded]
if not clear:
    sys.exit(f"every candidate Via4 has another net within {CLEARANCE_UM} um")
net, name, cut, segment = candidates[clear[0]]

# Shift a copy of the via across the Metal4 segment
x, y = (cut[0] + cut[2]) // 2, (cut[1] + cut[3]) // 2
if segment[2] - segment[0] > segment[3] - segment[1]:
    y += shift
else:
    x += shift
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(database.getTech().findLayer("Metal4"), "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(database.getTech().findVia(name))
encoder.end()
odb.write_db(database, case.target)
print(f"gave {net.getName()} a second {name} at ({x / dbu:.3f}, {y / dbu:.3f}), {SHIFT_UM:.2f} um across its "
      f"Metal4 segment, in {case.target}")
