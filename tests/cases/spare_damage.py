"""Damaged spare clusters for the spare check"""

import json
import sys
from pathlib import Path

import odb

source, spares_path, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)
with open(spares_path) as handle:
    clusters = json.load(handle)["clusters"]
cells = [cell for cluster in clusters for cell in cluster["cells"]]
listed = {cell["name"] for cell in cells}


def first_of(role, skip=0):
    found = [cell["name"] for cell in cells if f"_{role}_" in cell["name"]]
    if len(found) <= skip:
        sys.exit(f"{spares_path} lists fewer than {skip + 1} {role} cells")
    return found[skip]


def open_copy():
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    return database, database.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def release(inst):
    """Clear dont_touch on a spare and its nets, which the database otherwise keeps from any edit, and return the
    nets so that the flag can go back on once the edit is made."""
    inst.setDoNotTouch(False)
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
    for net in nets:
        net.setDoNotTouch(False)
    return nets


def restore(nets, inst=None):
    for net in nets:
        net.setDoNotTouch(True)
    if inst is not None:
        inst.setDoNotTouch(True)


def write(database, name, note):
    target = folder / f"{name}.odb"
    odb.write_db(database, str(target))
    print(f"{note}, in {target}")


# Remove a spare gate
database, block = open_copy()
inst = block.findInst(first_of("nand"))
nets = release(inst)
name = inst.getName()
odb.dbInst_destroy(inst)
restore(nets)
write(database, "removed", f"removed {name}")

# Move a spare gate 20 um east
database, block = open_copy()
inst = block.findInst(first_of("nor", 1))
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
inst.setPlacementStatus("LOCKED")
write(database, "moved", f"moved {inst.getName()} 20 um east")

# Drive a functional load from a spare gate's output
# Take an input of the nearest functional gate that sits on an ordinary signal net, as a metal fix would
database, block = open_copy()
spare = block.findInst(first_of("inv"))
here = centre(spare)
best = None
for inst in block.getInsts():
    if inst.getName() in listed or inst.getMaster().isBlock() or inst.findITerm("CLK") is not None:
        continue
    x, y = centre(inst)
    distance = abs(x - here[0]) + abs(y - here[1])
    if best is not None and distance >= best[0]:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and net is not None and net.getSigType() == "SIGNAL" and not net.isDoNotTouch() \
                and not net.getBTerms() and len(net.getITerms()) > 2:
            best = (distance, iterm)
            break
if best is None:
    sys.exit("no functional load found near the spare inverter")
load = best[1]
old = load.getNet().getName()
nets = release(spare)
net = odb.dbNet_create(block, f"{spare.getName()}_eco")
load.disconnect()
load.connect(net)
spare.findITerm("Y").connect(net)
restore(nets, spare)
write(database, "connected", f"moved {load.getInst().getName()}/{load.getMTerm().getName()} from {old} onto the "
      f"output of {spare.getName()}")

# Fill every clock leaf near a spare flop
# Hang extra flops on each leaf within 100 um of the flop until it holds eight sinks, so that none has room
database, block = open_copy()
flop = block.findInst(first_of("flop"))
here = centre(flop)
master = database.findMaster("sg13g2_sdfrbpq_1")
fillers = 0
filled = 0
for net in block.getNets():
    driver = net.getFirstOutput()
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if driver is None or not any(iterm.getMTerm().getName() == "CLK" and iterm.getInst().findITerm("SCD")
                                 for iterm in sinks):
        continue
    x, y = centre(driver.getInst())
    if abs(x - here[0]) + abs(y - here[1]) > 100 * block.getDbUnitsPerMicron():
        continue
    filled += 1
    for _ in range(len(net.getITerms()) - 1, 8):
        filler = odb.dbInst_create(block, master, f"filler_sink_{fillers}")
        filler.setLocation(x, y)
        filler.setPlacementStatus("PLACED")
        filler.findITerm("CLK").connect(net)
        fillers += 1
if not filled:
    sys.exit(f"no clock leaf within 100 um of {flop.getName()}")
write(database, "full_leaves", f"filled {filled} leaves near {flop.getName()} with {fillers} extra flops")
