import odb
from collections import defaultdict
db = odb.dbDatabase.create()
odb.read_db(db, "build/gienah_efc/final.odb")
block = db.getChip().getBlock()
net = block.findNet("clknet_3_1__leaf_clk_core_lane_0_tap_3_clock")
it = odb.dbWirePathItr(); it.begin(net.getWire())
path = odb.dbWirePath(); shape = odb.dbWirePathShape()
xs, ys = [], []
while it.getNextPath(path):
    while it.getNextShape(shape):
        s = shape.shape
        xs += [s.xMin() / 1000, s.xMax() / 1000]; ys += [s.yMin() / 1000, s.yMax() / 1000]
        if not s.isVia() and max(s.getDX(), s.getDY()) > 50000:
            print(s.getTechLayer().getName(), s.xMin() / 1000, s.yMin() / 1000, s.xMax() / 1000, s.yMax() / 1000)
print("wire box", min(xs), min(ys), max(xs), max(ys))
for name in ("u_bucket_store.u_bank_0_0.u_macro", "u_bucket_store.u_bank_1_1.u_macro"):
    b = block.findInst(name).getBBox()
    print(name, b.xMin() / 1000, b.yMin() / 1000, b.xMax() / 1000, b.yMax() / 1000)
