"""Clock tree report with a signal net listed as a trunk"""

import sys
from pathlib import Path

import odb

from trunk_case import TrunkCase

case = TrunkCase(sys.argv)

# Find a routed signal net with a long segment on Metal2 or Metal3
chosen = None
for net in case.block.getNets():
    wire = net.getWire()
    if net.getSigType() != "SIGNAL" or wire is None:
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while chosen is None and iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if not item.isVia() and item.getTechLayer().getName() in ("Metal2", "Metal3") \
                    and max(item.getDX(), item.getDY()) > 20 * case.dbu:
                chosen = net
                break
    if chosen is not None:
        break
if chosen is None:
    sys.exit(f"no routed signal net in {case.database_path} has a long Metal2 or Metal3 segment")

# List it as a trunk net of clk_core, driving a buffer input
target = Path(case.target)
lines = Path(case.report).read_text().splitlines()
lines.append("\t".join(["clk_core", "input", f"{chosen.getName()}/A", "sg13g2_buf_8", chosen.getName(), "0.1", ""]))
target.write_text("\n".join(lines) + "\n")
print(f"listed {chosen.getName()} as a clock trunk in {target}")
