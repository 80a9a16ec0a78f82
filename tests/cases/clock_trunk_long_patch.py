"""Database whose first routed trunk net carries a router rectangle 3 um long on Metal4"""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from clock_reports import read_report  # noqa: E402

database_path, report, target = sys.argv[1], sys.argv[2], sys.argv[3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
metal4 = database.getTech().findLayer("Metal4")

# Take a trunk net from the clock tree report: a tree net that reaches no sink
_, rows = read_report(report)
tree_nets = sorted({row["net"] for row in rows} - {row["net"] for row in rows if row["kind"] == "sink"})
chosen = None
for name in tree_nets:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        chosen = net
        break
if chosen is None:
    sys.exit(f"no routed trunk net of {report} is in {database_path}")

# Add a rectangle 0.2 um wide and 3 um long at the first point of a new Metal4 path on its wire
decoder = odb.dbWireDecoder()
decoder.begin(chosen.getWire())
point = None
while point is None:
    opcode = decoder.next()
    if opcode == odb.dbWireDecoder.END_DECODE:
        sys.exit(f"{chosen.getName()} has no point on its wire")
    if opcode == odb.dbWireDecoder.POINT:
        point = decoder.getPoint()
encoder = odb.dbWireEncoder()
encoder.append(chosen.getWire())
encoder.newPath(metal4, "ROUTED")
encoder.addPoint(point[0], point[1])
encoder.addRect(-dbu // 10, 0, dbu // 10, 3 * dbu)
encoder.end()
odb.write_db(block.getChip().getDb(), target)
print(f"gave {chosen.getName()} a 3 um router rectangle on Metal4 in {target}")
