"""Trunk via stacks, patches and spacing"""

import math
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

sys.path.insert(0, "scripts")
from clock_reports import read_report
from clock_trunks import find_net, patches

BUILD = Path("build")
DATABASE = BUILD / "gienah_efc/final.odb"
TREE = BUILD / "checks/gienah_efc/clock/func_slow.tsv"
OUTPUT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("trunk_geometry.txt")
TRUNK_LAYERS = ("Metal4", "Metal5")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TRUNK_WIDTH = 0.40
TRUNK_SPACING = 0.42
BUCKET = 5.0

lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def via_boxes(shape, dbu):
    """Per-layer boxes of a placed via, in microns."""
    via = shape.getTechVia() or shape.getVia()
    outline = via.getBBox()
    dx = shape.xMin() - outline.xMin()
    dy = shape.yMin() - outline.yMin()
    found = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        found.append((layer.getName(), layer.getType(),
                      ((box.xMin() + dx) / dbu, (box.yMin() + dy) / dbu,
                       (box.xMax() + dx) / dbu, (box.yMax() + dy) / dbu)))
    return via.getName(), found


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def uncovered(box, covers):
    """Area of a box outside the union of others."""
    xs = sorted({box[0], box[2]} | {min(max(c[i], box[0]), box[2]) for c in covers for i in (0, 2)})
    ys = sorted({box[1], box[3]} | {min(max(c[i], box[1]), box[3]) for c in covers for i in (1, 3)})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(c[0] <= cx <= c[2] and c[1] <= cy <= c[3] for c in covers):
                area += (x2 - x1) * (y2 - y1)
    return area


def gap_to_boxes(box, others):
    """Shortest distance from a box to any of the others."""
    return min((distance(box, other) for other in others), default=None)


# Trunk nets as the clock-trunk report takes them
facts, rows = read_report(TREE)
tree_nets, leaf_nets = set(), set()
drivers = {}
for row in rows:
    tree_nets.add(row["net"])
    if row["kind"] == "sink":
        leaf_nets.add(row["net"])
    if row["kind"] == "driver":
        drivers[row["net"]] = row
trunk_names = sorted(tree_nets - leaf_nets)

database = odb.dbDatabase.create()
odb.read_db(database, str(DATABASE))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
say(f"database {DATABASE}")
say(f"trunk nets from {TREE}: {len(trunk_names)}")

rule_nets = [net.getName() for net in block.getNets()
             if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == "clock_trunk"]
found = {find_net(block, name).getName() for name in trunk_names}
say(f"nets with the clock_trunk rule: {len(rule_nets)}, of them trunk nets: {len(set(rule_nets) & found)}")

# Collect each trunk net's wires, vias and patches
segments = Counter()
segment_width = defaultdict(list)
segment_length = Counter()
via_masters = Counter()
via_cuts = {}
via_cut_layer = {}
patch_sizes = defaultdict(list)
trunk_shapes = []
landing_kinds = Counter()
landing_examples = defaultdict(list)
patch_kinds = Counter()
patch_series = []
patch_overhang = defaultdict(list)
nets = []
for name in trunk_names:
    net = find_net(block, name)
    if net is None or net.getWire() is None:
        say(f"MISSING {name}")
        continue
    nets.append(net)
    wire = net.getWire()
    wires = defaultdict(list)
    cuts = defaultdict(list)
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                master, boxes = via_boxes(item, dbu)
                via_masters[master] += 1
                cut_boxes = [box for layer, kind, box in boxes if kind == "CUT"]
                via_cuts[master] = len(cut_boxes)
                via_cut_layer[master] = [layer for layer, kind, box in boxes if kind == "CUT"][0]
                routing = [(layer, box) for layer, kind, box in boxes if kind == "ROUTING"]
                for layer, box in routing:
                    trunk_shapes.append((layer, box, "landing"))
                for layer, kind, box in boxes:
                    if kind == "CUT":
                        below, above = routing[0][0], routing[-1][0]
                        cuts[below].append(("above", box, master))
                        cuts[above].append(("below", box, master))
            else:
                layer = item.getTechLayer().getName()
                box = (item.xMin() / dbu, item.yMin() / dbu, item.xMax() / dbu, item.yMax() / dbu)
                width = min(box[2] - box[0], box[3] - box[1])
                length = max(box[2] - box[0], box[3] - box[1])
                if length < width + 0.01:
                    trunk_shapes.append((layer, box, "landing"))
                    continue
                segments[layer] += 1
                segment_width[layer].append(width)
                segment_length[layer] += length
                wires[layer].append(box)
                trunk_shapes.append((layer, box, "segment"))
    net_patches = patches(wire, dbu)
    port_pins = defaultdict(list)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                port_pins[box.getTechLayer().getName()].append(
                    (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    for kind, layer, box in net_patches:
        width = min(box[2] - box[0], box[3] - box[1])
        length = max(box[2] - box[0], box[3] - box[1])
        patch_sizes[layer].append((width, length))
        trunk_shapes.append((layer, box, "patch"))

    # Current path through each landing
    # A cut inside a 0.40 um segment feeds the segment directly, a cut with another cut stacked on it passes the
    # current straight up or down, and any other cut reaches the wire or the next cut through narrow metal.
    for layer in ROUTING_LAYERS:
        for side, cut, master in cuts[layer]:
            facing = [other for other_side, other, other_master in cuts[layer] if other_side != side]
            if any(inside(cut, segment) for segment in wires[layer]):
                kind = "inside a trunk segment"
                series = 0.0
            elif any(overlaps(cut, other) for other in facing):
                offset = min(max(abs(cut[0] + cut[2] - other[0] - other[2]), abs(cut[1] + cut[3] - other[1] - other[3])) / 2
                             for other in facing if overlaps(cut, other))
                kind = "stacked on a cut" if offset < 1e-3 else "overlapping a cut, offset"
                series = offset
            elif layer == "Metal1":
                kind = "on a cell pin"
                series = 0.0
            elif any(overlaps(cut, pin) for pin in port_pins[layer]):
                kind = "on a block pin"
                series = 0.0
            else:
                series = gap_to_boxes(cut, wires[layer] + facing)
                kind = "reaching the wire by narrow metal"
            landing_kinds[(layer, side, kind)] += 1
            if series > 1e-3:
                landing_examples[(layer, side, kind)].append((net.getName(), cut, series, master))

    # Where each patch on the trunk layers sits
    for kind, layer, box in net_patches:
        if layer not in TRUNK_LAYERS:
            continue
        outside = uncovered(box, wires[layer])
        touching = [(side, cut) for side, cut, master in cuts[layer] if overlaps(cut, box)]
        sides = {side for side, cut in touching}
        if outside < 1e-6:
            place = "inside a trunk segment"
        elif touching and all(any(inside(cut, segment) for segment in wires[layer]) for side, cut in touching):
            place = "overhanging a trunk segment at a cut inside it"
        elif sides == {"above", "below"} and not wires[layer]:
            place = "at a stacked landing, no segment on the layer"
        elif sides == {"above", "below"}:
            place = "at a stacked landing beside a segment"
        else:
            place = "other"
            patch_series.append((net.getName(), layer, box, touching))
        patch_kinds[(layer, place)] += 1
        patch_overhang[(layer, place)].append(outside)

say()
say("Trunk segments (wire on the trunk layers, longer than wide)")
for layer in sorted(segments):
    widths = segment_width[layer]
    say(f"  {layer}: {segments[layer]} segments, {segment_length[layer]:.1f} um, width {min(widths):.3f} to "
        f"{max(widths):.3f} um")
say()
say("Vias on trunk nets by master (cut layer, cuts per via, vias)")
for master, count in sorted(via_masters.items(), key=lambda item: (via_cut_layer[item[0]], item[0])):
    say(f"  {master:14} {via_cut_layer[master]:6} {via_cuts[master]} cut  {count}")
by_layer = Counter()
for master, count in via_masters.items():
    by_layer[(via_cut_layer[master], via_cuts[master])] += count
for (layer, cuts_per_via), count in sorted(by_layer.items()):
    say(f"  {layer}: {count} vias of {cuts_per_via} cut")
say(f"  total {sum(via_masters.values())} vias")
say()
say("Router patches on trunk nets by layer (width and length, um)")
for layer in sorted(patch_sizes):
    sizes = patch_sizes[layer]
    say(f"  {layer}: {len(sizes)}, width {min(w for w, l in sizes):.3f} to {max(w for w, l in sizes):.3f}, length "
        f"{min(l for w, l in sizes):.3f} to {max(l for w, l in sizes):.3f}")
    for (width, length), count in sorted(Counter((round(w, 3), round(l, 3)) for w, l in sizes).items()):
        say(f"      {width:.3f} x {length:.3f}  {count}")
say()
say("Cuts by the layer they land on, the side of the via (above or below the layer) and the current path")
for (layer, side, kind), count in sorted(landing_kinds.items()):
    say(f"  {layer} {side:5} {kind}: {count}")
for key, examples in sorted(landing_examples.items()):
    series = [item[2] for item in examples]
    say(f"  {key[0]} {key[1]} {key[2]}: series part {min(series):.3f} to {max(series):.3f} um")
    for name, cut, length, master in examples[:5]:
        say(f"      {name} {master} cut {tuple(round(v, 3) for v in cut)} series {length:.3f} um")
say()
say("Patches on the trunk layers by position (area outside the net's trunk segments, um2)")
for (layer, place), count in sorted(patch_kinds.items()):
    areas = patch_overhang[(layer, place)]
    say(f"  {layer}: {place}: {count}, outside {min(areas):.4f} to {max(areas):.4f}")
for name, layer, box, touching in patch_series[:10]:
    say(f"      {name} {layer} {tuple(round(v, 3) for v in box)} cuts {touching}")

# Spacing from trunk shapes to every other net on the trunk layers
index = defaultdict(list)


def add(layer, box, owner):
    for gx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for gy in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            index[(layer, gx, gy)].append((box, owner))


say()
say("Indexing Metal4 and Metal5 shapes of every net")
for net in block.getNets():
    owner = net.getId()
    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    master, boxes = via_boxes(item, dbu)
                    for layer, kind, box in boxes:
                        if layer in TRUNK_LAYERS:
                            add(layer, box, owner)
                else:
                    layer = item.getTechLayer().getName()
                    if layer in TRUNK_LAYERS:
                        add(layer, (item.xMin() / dbu, item.yMin() / dbu, item.xMax() / dbu, item.yMax() / dbu), owner)
        for kind, layer, box in patches(wire, dbu):
            if layer in TRUNK_LAYERS:
                add(layer, box, owner)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                outline = via.getBBox()
                dx = sbox.xMin() - outline.xMin()
                dy = sbox.yMin() - outline.yMin()
                for box in via.getBoxes():
                    layer = box.getTechLayer().getName()
                    if layer in TRUNK_LAYERS:
                        add(layer, ((box.xMin() + dx) / dbu, (box.yMin() + dy) / dbu,
                                    (box.xMax() + dx) / dbu, (box.yMax() + dy) / dbu), owner)
            else:
                layer = sbox.getTechLayer().getName()
                if layer in TRUNK_LAYERS:
                    add(layer, (sbox.xMin() / dbu, sbox.yMin() / dbu, sbox.xMax() / dbu, sbox.yMax() / dbu), owner)

say("Spacing of trunk shapes to other nets on Metal4 and Metal5")
spacing = defaultdict(list)
name_of = {net.getId(): net.getName() for net in block.getNets()}
for net in nets:
    owner = net.getId()
    wire = net.getWire()
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    found = []
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                master, boxes = via_boxes(item, dbu)
                found += [(layer, box, "landing") for layer, kind, box in boxes if layer in TRUNK_LAYERS]
            else:
                layer = item.getTechLayer().getName()
                box = (item.xMin() / dbu, item.yMin() / dbu, item.xMax() / dbu, item.yMax() / dbu)
                if layer in TRUNK_LAYERS:
                    width = min(box[2] - box[0], box[3] - box[1])
                    length = max(box[2] - box[0], box[3] - box[1])
                    found.append((layer, box, "segment" if length >= width + 0.01 else "landing"))
    found += [(layer, box, "patch") for kind, layer, box in patches(wire, dbu) if layer in TRUNK_LAYERS]
    for layer, box, kind in found:
        best = None
        for gx in range(int((box[0] - 1) // BUCKET), int((box[2] + 1) // BUCKET) + 1):
            for gy in range(int((box[1] - 1) // BUCKET), int((box[3] + 1) // BUCKET) + 1):
                for other, other_owner in index.get((layer, gx, gy), ()):
                    if other_owner == owner:
                        continue
                    gap = distance(box, other)
                    if best is None or gap < best[0]:
                        best = (gap, other_owner, other)
        spacing[(layer, kind)].append((best[0] if best else None, net.getName(),
                                      name_of.get(best[1]) if best else None, box))
for (layer, kind), items in sorted(spacing.items()):
    measured = [item for item in items if item[0] is not None]
    close = [item for item in measured if item[0] < TRUNK_SPACING - 1e-6]
    worst = min(measured, key=lambda item: item[0]) if measured else None
    say(f"  {layer} {kind}: {len(items)} shapes, {len(items) - len(measured)} with no other net within 1 um, "
        f"{len(close)} closer than {TRUNK_SPACING} um to another net"
        + (f", nearest {worst[0]:.3f} um ({worst[1]} to {worst[2]})" if worst else ""))
    for gap, name, other, box in sorted(close)[:5]:
        say(f"      {gap:.3f} um {name} to {other} at {tuple(round(v, 3) for v in box)}")

OUTPUT.write_text("\n".join(lines) + "\n")
print(f"wrote {OUTPUT}")
