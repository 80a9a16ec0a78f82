"""Database whose first routed trunk net carries a router rectangle 3 um long on Metal4"""

import sys

import odb

from trunk_case import TrunkCase

case = TrunkCase(sys.argv)
dbu = case.dbu

# Take the first routed trunk net of the clock tree report
chosen = next((net for name, net, trunk in case.routed_trunks()), None)
if chosen is None:
    sys.exit(f"no routed trunk net of {case.report} is in {case.database_path}")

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
encoder.newPath(case.database.getTech().findLayer("Metal4"), "ROUTED")
encoder.addPoint(point[0], point[1])
encoder.addRect(-dbu // 10, 0, dbu // 10, 3 * dbu)
encoder.end()
odb.write_db(case.database, case.target)
print(f"gave {chosen.getName()} a 3 um router rectangle on Metal4 in {case.target}")
