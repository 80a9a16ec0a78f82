"""Shrunk core for the utilization check"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Cut the top fifth off the core, as an outline drawn smaller than the one fixed at the floorplan would
core = block.getCoreArea()
top = core.yMax() - core.dy() // 5
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), top))
print(f"core now ends at y = {top / block.getDbUnitsPerMicron():.2f} um")

odb.write_db(database, target)
print(f"wrote {target}")
