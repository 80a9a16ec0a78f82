"""Damaged clock tree for the clock slew and latency checks"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def clock_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK"]


# Find the clock buffers that drive flops, the fullest first
leaves = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_buf"):
        continue
    output = inst.findITerm("X").getNet()
    if output is not None and output.getSigType() == "CLOCK":
        loads = clock_loads(output)
        if loads:
            leaves.append((len(loads), inst.getName(), inst))
leaves.sort(reverse=True)
if len(leaves) < 2:
    sys.exit("found fewer than two leaf clock buffers")

# Weaken the fullest leaf buffer, which slows the edges at its flops, and put a delay cell in place of the next,
# which delays its flops by about 0.7 ns
weak = database.findMaster("sg13g2_buf_1")
delay = database.findMaster("sg13g2_dlygate4sd3_1")
# Release the hold that an ECO puts on base cells first
for leaf in leaves[:2]:
    leaf[2].setDoNotTouch(False)
leaves[0][2].swapMaster(weak)
leaves[1][2].swapMaster(delay)
print(f"{leaves[0][1]} ({leaves[0][0]} flops) is now sg13g2_buf_1, {leaves[1][1]} ({leaves[1][0]} flops) "
      f"is now sg13g2_dlygate4sd3_1")

odb.write_db(database, target)
print(f"wrote {target}")
