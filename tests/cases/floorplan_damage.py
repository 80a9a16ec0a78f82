"""Damaged floorplan for the floorplan check"""

import re
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Turn lane 1's lower bucket macro to face away from its channel
# Move the upper queue macro 40 um west, narrowing nothing but its alignment with bank 0
for inst in block.getInsts():
    name = inst.getName()
    if inst.getMaster().getName() == "RM_IHPSG13_1P_256x48_c2_bm_bist" and re.search(r"(u_bank_1_0|\[1\\?\]\.u_bank_0)", name):
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setPlacementStatus("FIRM")
        print(f"turned {name} to R0")
    if inst.getMaster().getName() == "RM_IHPSG13_2P_256x32_c2_bm_bist" and "u_bank_1" in name:
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x - 40 * dbu, y)
        inst.setPlacementStatus("FIRM")
        print(f"moved {name} 40 um west")

# Drop the soft blockages
for blockage in list(block.getBlockages()):
    if blockage.isSoft():
        odb.dbBlockage.destroy(blockage)
print("removed the soft blockages")

odb.write_db(database, target)
print(f"wrote {target}")
