"""Broken scan chain for the scan shift check"""

import json
import sys

import odb

source, chains, target = sys.argv[1], sys.argv[2], sys.argv[3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Skip one flop in the middle of chain 3 by feeding the next flop's scan input from the skipped flop's own
# scan input, so that the chain is one flop shorter than the chain list says
chain = next(item for item in json.load(open(chains))["chains"] if item["index"] == 3)
middle = len(chain["flops"]) // 2
by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
skipped = by_name[chain["flops"][middle]]
following = by_name[chain["flops"][middle + 1]]
net = skipped.findITerm("SCD").getNet()
scan_input = following.findITerm("SCD")

# Release the hold that an ECO puts on base cells, so that the pin can move
following.setDoNotTouch(False)
scan_input.disconnect()
scan_input.connect(net)
print(f"chain 3 now skips {skipped.getName()}, flop {middle + 1} of {len(chain['flops'])}")

odb.write_db(database, target)
print(f"wrote {target}")
