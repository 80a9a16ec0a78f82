"""Clock tree with its longest buffered net driven by the weakest buffer"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def load_span(net):
    points = [iterm.getInst().getLocation() for iterm in net.getITerms() if iterm.isInputSignal()]
    if not points:
        return 0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Find the clock buffer whose output net spans the most
spans = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_buf"):
        continue
    output = inst.findITerm("X").getNet()
    if output is not None and output.getSigType() == "CLOCK":
        spans.append((load_span(output), inst.getName(), inst, output.getName()))
if not spans:
    sys.exit("found no clock buffer")
span, name, inst, net = max(spans)

# Put the weakest buffer in its place, so that the edges on that net slow down, releasing the hold that an ECO puts
# on base cells
original = inst.getMaster().getName()
inst.setDoNotTouch(False)
inst.swapMaster(database.findMaster("sg13g2_buf_1"))
print(f"{name} ({original}) on {net}, loads over {span / dbu:.0f} um, is now sg13g2_buf_1")

odb.write_db(database, target)
print(f"wrote {target}")
