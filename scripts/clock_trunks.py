"""Clock trunk report"""

import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

from clock_reports import read_report

TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_WIDTH_UM = 0.40
STUB_LENGTH_UM = 5.0
STUB_REACH_UM = 1.0
PATCH_LENGTH_UM = 1.0
RULE = (f"A trunk net is a clock tree net that drives no flop, latch or macro clock pin. Each of its wire segments "
        f"must lie on {' or '.join(TRUNK_LAYERS)} and be at least {TRUNK_WIDTH_UM:.2f} um wide. A segment below Metal4 "
        f"is a pin stub, and no exception, when it is at most {STUB_LENGTH_UM:.1f} um long and reaches to within "
        f"{STUB_REACH_UM:.1f} um of a pin on its net. Vias are listed by name. Lengths include the line-end "
        f"extensions, and a segment shorter than it is wide (a via's landing) is listed as a patch. The rectangles "
        f"that the router adds to a wire (minimum-area fills beside a via, at any width) are read from the wire's "
        f"encoding, since its path shapes leave them out, and are listed as patches with their size; one longer "
        f"than {PATCH_LENGTH_UM:.1f} um is an exception. Patches are counted by layer and size, and are not trunk "
        f"segments: on {' and '.join(TRUNK_LAYERS)} they are narrower than {TRUNK_WIDTH_UM:.2f} um.")


def pin_boxes(net, dbu):
    """Boxes of the net's instance and block pins, in microns."""
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


def reaches(segment, boxes):
    x1, y1, x2, y2 = segment
    for bx1, by1, bx2, by2 in boxes:
        dx = max(bx1 - x2, x1 - bx2, 0.0)
        dy = max(by1 - y2, y1 - by2, 0.0)
        if max(dx, dy) <= STUB_REACH_UM:
            return True
    return False


def find_net(block, name):
    """The database net of a timer name, whose brackets the timer may escape and the database may not."""
    for candidate in (name, name.replace("\\[", "[").replace("\\]", "]"),
                      name.replace("[", "\\[").replace("]", "\\]")):
        net = block.findNet(candidate)
        if net is not None:
            return net
    return None


def segments(net, dbu):
    """Every shape of the net's routing: ('via', name, box) or ('wire', layer, box) in microns."""
    wire = net.getWire()
    if wire is None:
        return None
    found = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            box = (item.xMin() / dbu, item.yMin() / dbu, item.xMax() / dbu, item.yMax() / dbu)
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                found.append(("via", via.getName() if via else "via", box))
            else:
                found.append(("wire", item.getTechLayer().getName(), box))
    return found + patches(wire, dbu)


def patches(wire, dbu):
    """The router's rectangles on a wire: ('rect', layer, box) in microns.

    Each is encoded as four offsets from the wire's last point. In the Python binding dbWire.getCoord crashes, so
    the last point is followed through the decoder instead.
    """
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            last = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            last = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if last is None:
                raise RuntimeError("a rectangle comes before any point of its wire")
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            x, y = last[0], last[1]
            found.append(("rect", decoder.getLayer().getName(),
                          ((x + min(dx1, dx2)) / dbu, (y + min(dy1, dy2)) / dbu,
                           (x + max(dx1, dx2)) / dbu, (y + max(dy1, dy2)) / dbu)))
    return found


def main():
    if len(sys.argv) != 4:
        print("usage: clock_trunks.py DATABASE.odb CLOCK_TREE_REPORT.tsv OUTPUT.txt")
        return 2
    odb_path, tree_path, output_path = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    if not odb_path.exists():
        raise SystemExit(f"FAIL  {odb_path} is missing")

    # Trunk nets: tree nets that reach no sink directly
    facts, rows = read_report(tree_path)
    tree_nets = defaultdict(set)
    leaf_nets = set()
    for row in rows:
        tree_nets[row["clock"]].add(row["net"])
        if row["kind"] == "sink":
            leaf_nets.add(row["net"])
    trunks = {clock: sorted(nets - leaf_nets) for clock, nets in tree_nets.items()}
    print(RULE)
    print(f"trunk nets from {tree_path}: " + ", ".join(f"{clock} {len(nets)}" for clock, nets in trunks.items()))

    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    report = [f"Clock trunks of {odb_path}", "", RULE, ""]
    exceptions = []
    totals = Counter()
    for clock, nets in trunks.items():
        for name in nets:
            net = find_net(block, name)
            if net is None:
                exceptions.append(f"{name}: not in the database")
                continue
            shapes = segments(net, dbu)
            report.append(f"{clock} {name}")
            if not shapes:
                exceptions.append(f"{name}: not routed")
                report.append("    not routed")
                continue
            boxes = pin_boxes(net, dbu)
            for kind, layer, box in shapes:
                x1, y1, x2, y2 = box
                width = min(x2 - x1, y2 - y1)
                length = max(x2 - x1, y2 - y1)
                where = f"({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f})"
                if kind == "via":
                    note = "via"
                elif kind == "rect":
                    if length > PATCH_LENGTH_UM:
                        note = "EXCEPTION"
                        exceptions.append(f"{name}: router rectangle on {layer} {width:.3f} x {length:.2f} um at "
                                          f"{where}, longer than a patch")
                    else:
                        note = "patch"
                        totals[f"patch {layer} {width:.2f} x {length:.2f}"] += 1
                elif length < width + 0.01:
                    note = "patch"
                elif layer in TRUNK_LAYERS and width >= TRUNK_WIDTH_UM - 1e-6:
                    note = "trunk"
                elif layer not in TRUNK_LAYERS and length <= STUB_LENGTH_UM and reaches(box, boxes):
                    note = "pin stub"
                else:
                    note = "EXCEPTION"
                    reason = (f"on {layer}" if layer not in TRUNK_LAYERS else f"{width:.3f} um wide")
                    exceptions.append(f"{name}: {layer} {width:.3f} x {length:.2f} um at {where}, {reason}")
                totals[note] += 1
                if kind != "via":
                    totals[f"{note} {layer}"] += 1
                    totals[f"length {layer}"] += length if note != "patch" else 0.0
                report.append(f"    {note:9} {layer:10} width {width:6.3f} length {length:8.2f}  {where}")

    report += ["", "Exceptions", ""] + (exceptions or ["none"])
    output_path.parent.mkdir(parents=True, exist_ok=True)
    output_path.write_text("\n".join(report) + "\n")

    count = sum(len(nets) for nets in trunks.values())
    print(f"{count} trunk nets: {totals['trunk']} trunk segments, {totals['pin stub']} pin stubs, "
          f"{totals['via']} vias, {totals['patch']} patches")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        if totals[f"length {layer}"]:
            print(f"  {layer:9} {totals[f'length {layer}']:9.1f} um of wire")
    sizes = sorted(key for key in totals if key.count(" ") == 4 and key.startswith("patch "))
    for key in sizes:
        print(f"  {totals[key]:6d} router patches on {key[6:]} um")
    if sizes:
        patch_lines = ["", "Router patches by layer and size (um)", ""]
        patch_lines += [f"{totals[key]:6d}  {key[6:]}" for key in sizes]
        output_path.write_text(output_path.read_text() + "\n".join(patch_lines) + "\n")
    print(f"report in {output_path}")
    if not count:
        print("FAIL  no trunk net found")
        return 1
    for line in exceptions[:30]:
        print(f"EXCEPTION  {line}")
    if len(exceptions) > 30:
        print(f"and {len(exceptions) - 30} more")
    if exceptions:
        print(f"clock trunk check FAILED: {len(exceptions)} exceptions")
        return 1
    print("clock trunk check passed: no exception")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
