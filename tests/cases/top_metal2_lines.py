"""TopMetal2 lines for the TopMetal2 check"""

import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal = layout.layer(134, 0)
box = top.dbbox()

# Draw two 8 um straps 4 um apart over 80 um, which break TM2.bR, and a pair 6 um apart, which keeps it
x = box.left + 20.0
y = box.bottom + 20.0
for left, bottom in ((x, y), (x, y + 12.0), (x + 120.0, y), (x + 120.0, y + 14.0)):
    top.shapes(metal).insert(kdb.DBox(left, bottom, left + 80.0, bottom + 8.0))
print(f"drew four TopMetal2 straps in {top.name}, one pair 4 um and one 6 um apart")

layout.write(target)
print(f"wrote {target}")
