"""Clock trunk check"""

import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech, Timing

from clock_reports import read_report

ROOT = Path(__file__).resolve().parents[1]
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_WIDTH_UM = 0.40
TRUNK_SPACING_UM = 0.42
PATCH_LENGTH_UM = 1.0
SEARCH_UM = 1.0
BUCKET_UM = 5.0

# Kit's average current limits for 11 years at 105 C (SG13G2 Process Specification, Maximum Current Densities)
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4")
CUT_LIMIT_MA = 0.4
WIRE_LIMIT_MA_PER_UM = 2.0
KIT_YEARS = 11.0
KIT_CELSIUS = 105.0

# Life and supply the trunk is judged for
LIFE_YEARS = 15.0
LIFE_CELSIUS = 125.0
CURRENT_EXPONENT = 2.0
ACTIVATION_EV = 0.9
BOLTZMANN_EV = 8.617e-5
SUPPLY_V = 1.32
PIN_CORNER = "typ_1p20V_25C"

# Liberty slews run from 20% to 80% of the swing
SLEW_SPAN = 0.6

LIFE_SCALE = (KIT_YEARS / LIFE_YEARS) ** (1.0 / CURRENT_EXPONENT) * math.exp(
    -ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV)
    * (1.0 / (KIT_CELSIUS + 273.15) - 1.0 / (LIFE_CELSIUS + 273.15)))
CUT_LIMIT = CUT_LIMIT_MA * LIFE_SCALE
SEGMENT_LIMIT = WIRE_LIMIT_MA_PER_UM * TRUNK_WIDTH_UM * LIFE_SCALE

RULE = (f"A trunk net is a clock tree net that drives no flop, latch or macro clock pin. Its wire segments lie on "
        f"{' or '.join(TRUNK_LAYERS)} and are {TRUNK_WIDTH_UM:.2f} um wide, and it has no wire segment on any other "
        f"layer. Its shapes on {' and '.join(TRUNK_LAYERS)} (segments, via landings and the router's patches) keep "
        f"{TRUNK_SPACING_UM:.2f} um from every shape of every other net on the same layer, which takes in wires, "
        f"patches, vias, pins, special nets and the metal inside macros. Every via of a trunk net has one cut. A "
        f"cut on {' or '.join(TRUNK_LAYERS)} lies inside a trunk segment or on the cut of the next via of its "
        f"stack. On every layer a cut meets a trunk segment, the next cut or a pin of its net directly, and the net "
        f"is joined through its segments, cuts and pins alone, so no landing or patch lies in series along the "
        f"trunk. The router's rectangles (minimum-area patches beside a via, read from the wire's encoding since its "
        f"path shapes leave them out) are at most {PATCH_LENGTH_UM:.1f} um long. The average current of a trunk "
        f"net is C x V x f with C its extracted wire and its load pins at {PIN_CORNER}, V {SUPPLY_V:.2f} V and f its "
        f"clock's frequency, and it bounds every cut and segment of the net. The kit's limits of "
        f"{CUT_LIMIT_MA} mA a cut on {CUT_LAYERS[0]} to {CUT_LAYERS[-1]} and {WIRE_LIMIT_MA_PER_UM} mA/um on "
        f"{' and '.join(TRUNK_LAYERS)} hold for {KIT_YEARS:.0f} years at {KIT_CELSIUS:.0f} C. Black's law with a "
        f"current exponent of {CURRENT_EXPONENT:.0f} and {ACTIVATION_EV} eV scales them by {LIFE_SCALE:.3f} for "
        f"{LIFE_YEARS:.0f} years at {LIFE_CELSIUS:.0f} C, so a cut may carry {CUT_LIMIT:.3f} mA and a "
        f"{TRUNK_WIDTH_UM:.2f} um segment {SEGMENT_LIMIT:.3f} mA. RMS and peak currents are reported and not judged, "
        f"since the kit gives no limit for them.")

PARTS = ("layer and width", "spacing", "cut placement", "series", "current")


def find_net(block, name):
    """The database net of a timer name, whose brackets the timer may escape and the database may not."""
    for candidate in (name, name.replace("\\[", "[").replace("\\]", "]"),
                      name.replace("[", "\\[").replace("]", "\\]")):
        net = block.findNet(candidate)
        if net is not None:
            return net
    return None


def trunk_nets(rows):
    """Trunk nets of each clock from a clock tree report: the tree nets that reach no sink directly."""
    tree_nets = defaultdict(set)
    leaf_nets = set()
    for row in rows:
        tree_nets[row["clock"]].add(row["net"])
        if row["kind"] == "sink":
            leaf_nets.add(row["net"])
    return {clock: sorted(nets - leaf_nets) for clock, nets in tree_nets.items()}


def rectangles(wire):
    """The router's rectangles on a wire as (layer, box) in database units.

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
            found.append((decoder.getLayer().getName(),
                          (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))))
    return found


def patches(wire, dbu):
    """The router's rectangles on a wire: ('rect', layer, box) in microns."""
    return [("rect", layer, tuple(value / dbu for value in box)) for layer, box in rectangles(wire)]


def box_of(item):
    return (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def placed_via(item):
    """The via of a wire or special wire shape and its boxes (layer, kind, box) where it is placed."""
    via = item.getTechVia() or (item.getVia() if hasattr(item, "getVia") else item.getBlockVia())
    outline = via.getBBox()
    dx = item.xMin() - outline.xMin()
    dy = item.yMin() - outline.yMin()
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        boxes.append((layer.getName(), layer.getType(),
                      (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)))
    return via, boxes


def wire_shapes(wire):
    """Path shapes of a wire: ('wire', layer, box) and ('via', via, boxes) in database units."""
    found = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                found.append(("via",) + placed_via(item))
            else:
                found.append(("wire", item.getTechLayer().getName(), box_of(item)))
    return found


def pin_shapes(net):
    """Pin shapes of a net as (pin, layer, box): instance pins where placed, then block pins."""
    found = []
    for iterm in net.getITerms():
        label = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        for layer, rect in iterm.getGeometries():
            found.append((label, layer.getName(), box_of(rect)))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                found.append((bterm.getName(), box.getTechLayer().getName(), box_of(box)))
    return found


class Trunk:
    """One trunk net's wire segments, square pieces, vias, router rectangles and pins."""

    def __init__(self, clock, name, net, dbu):
        self.clock = clock
        self.name = name
        self.net = net
        self.segments = defaultdict(list)
        self.squares = []
        self.vias = []
        self.rects = rectangles(net.getWire())
        self.pins = pin_shapes(net)
        for kind, first, second in wire_shapes(net.getWire()):
            if kind == "via":
                cuts = [(layer, box) for layer, layer_kind, box in second if layer_kind == "CUT"]
                self.vias.append({"name": first.getName(), "bottom": first.getBottomLayer().getName(),
                                  "top": first.getTopLayer().getName(), "cuts": cuts,
                                  "landings": [(layer, box) for layer, layer_kind, box in second
                                               if layer_kind == "ROUTING"]})
                continue
            width = min(second[2] - second[0], second[3] - second[1])
            length = max(second[2] - second[0], second[3] - second[1])
            # A path shape barely longer than wide is a via's landing, unless it is drawn at the trunk's width: the
            # router joins two stacked vias a grid step apart with such a piece, and it is wire of the net
            if length - width <= dbu // 100 and not (first in TRUNK_LAYERS and width == round(TRUNK_WIDTH_UM * dbu)):
                self.squares.append((first, second))
            else:
                self.segments[first].append(second)

    def cut_sides(self):
        """Every cut with each layer it lands on: (via index, cut box, layer, side, facing side)."""
        for index, via in enumerate(self.vias):
            for cut_layer, cut in via["cuts"]:
                yield index, cut, via["bottom"], "above", "below"
                yield index, cut, via["top"], "below", "above"

    def cuts_on(self, layer, side):
        """Cut boxes of the vias that reach a layer from the given side."""
        found = []
        for index, via in enumerate(self.vias):
            if (side == "above" and via["bottom"] == layer) or (side == "below" and via["top"] == layer):
                found += [(index, cut) for cut_layer, cut in via["cuts"]]
        return found


def tcl(design, command):
    """Run a Tcl command in the session and raise its error, which evalTclString would return as its result."""
    status = design.evalTclString(f"catch {{{command}}} ::trunk_check_result")
    result = design.evalTclString("set ::trunk_check_result")
    if status != "0":
        raise RuntimeError(f"{command}: {result}")
    return result


def where(box, dbu):
    return f"({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to ({box[2] / dbu:.3f}, {box[3] / dbu:.3f})"


def clock_frequencies(sdc_path):
    """Clock frequency in MHz by name, from the constraints the clock tree report was made with."""
    if not sdc_path.exists():
        raise RuntimeError(f"{sdc_path} is missing, so no clock has a frequency")
    found = {}
    for line in sdc_path.read_text().splitlines():
        if not line.startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+([0-9.eE+-]+)", line)
        if name is None or period is None or float(period.group(1)) <= 0:
            raise RuntimeError(f"{sdc_path}: can't read '{line}'")
        found[name.group(1).strip("{}")] = 1e3 / float(period.group(1))
    return found


# Judge each segment's layer and width
def check_layers(trunks, dbu, say, exceptions):
    trunk_width = round(TRUNK_WIDTH_UM * dbu)
    lengths = Counter()
    widths = defaultdict(list)
    counts = Counter()
    sizes = Counter()
    vias = Counter()
    for trunk in trunks:
        for layer, boxes in trunk.segments.items():
            for box in boxes:
                width = min(box[2] - box[0], box[3] - box[1])
                length = max(box[2] - box[0], box[3] - box[1])
                widths[layer].append(width)
                lengths[layer] += length
                counts[layer] += 1
                if layer not in TRUNK_LAYERS:
                    exceptions.append(f"{trunk.name}: wire segment on {layer}, {width / dbu:.3f} x "
                                      f"{length / dbu:.2f} um at {where(box, dbu)}")
                elif width != trunk_width:
                    exceptions.append(f"{trunk.name}: {layer} segment {width / dbu:.3f} um wide at "
                                      f"{where(box, dbu)}")
        for layer, box in trunk.rects:
            width = min(box[2] - box[0], box[3] - box[1])
            length = max(box[2] - box[0], box[3] - box[1])
            sizes[(layer, round(width / dbu, 3), round(length / dbu, 3))] += 1
            if length > PATCH_LENGTH_UM * dbu:
                exceptions.append(f"{trunk.name}: router rectangle on {layer} {width / dbu:.3f} x "
                                  f"{length / dbu:.2f} um at {where(box, dbu)}, longer than a patch")
        for via in trunk.vias:
            vias[(via["cuts"][0][0] if via["cuts"] else "no cut", via["name"], len(via["cuts"]))] += 1
    for layer in sorted(counts):
        say(f"  {layer}: {counts[layer]} segments, {lengths[layer] / dbu:.1f} um, width "
            f"{min(widths[layer]) / dbu:.3f} to {max(widths[layer]) / dbu:.3f} um")
    say(f"  {sum(len(trunk.squares) for trunk in trunks)} square wire pieces, taken as via landings")
    for (cut_layer, name, cuts), count in sorted(vias.items()):
        say(f"  {count:6d} vias {name} on {cut_layer}, {cuts} cut")
    say(f"  {sum(vias.values())} vias, {sum(count for key, count in vias.items() if key[2] == 1)} of them "
        f"with one cut")
    for (layer, width, length), count in sorted(sizes.items()):
        say(f"  {count:6d} router patches on {layer} {width:.3f} x {length:.3f} um")
    say(f"  {sum(sizes.values())} router patches")


# Measure each trunk shape's distance to other nets
def check_spacing(block, trunks, dbu, say, exceptions):
    bucket = BUCKET_UM * dbu
    search = round(SEARCH_UM * dbu)
    limit = TRUNK_SPACING_UM * dbu

    # Collect the trunk's shapes on its layers
    shapes = []
    for trunk in trunks:
        owner = trunk.net.getId()
        for layer in TRUNK_LAYERS:
            shapes += [(layer, box, "segment", trunk, owner) for box in trunk.segments.get(layer, [])]
        shapes += [(layer, box, "landing", trunk, owner) for layer, box in trunk.squares if layer in TRUNK_LAYERS]
        for via in trunk.vias:
            shapes += [(layer, box, "landing", trunk, owner) for layer, box in via["landings"]
                       if layer in TRUNK_LAYERS]
        shapes += [(layer, box, "patch", trunk, owner) for layer, box in trunk.rects if layer in TRUNK_LAYERS]
    wanted = set()
    for layer, box, kind, trunk, owner in shapes:
        for gx in range(int((box[0] - search) // bucket), int((box[2] + search) // bucket) + 1):
            for gy in range(int((box[1] - search) // bucket), int((box[3] + search) // bucket) + 1):
                wanted.add((layer, gx, gy))

    # Index the shapes of every net near the trunk
    index = defaultdict(list)
    indexed = Counter()

    def add(layer, box, owner, kind):
        if layer not in TRUNK_LAYERS:
            return
        keys = [(layer, gx, gy) for gx in range(int(box[0] // bucket), int(box[2] // bucket) + 1)
                for gy in range(int(box[1] // bucket), int(box[3] // bucket) + 1)]
        keys = [key for key in keys if key in wanted]
        for key in keys:
            index[key].append((box, owner))
        if keys:
            indexed[kind] += 1

    nets = {}
    for net in block.getNets():
        owner = net.getId()
        nets[owner] = net.getName()
        wire = net.getWire()
        if wire is not None:
            for kind, first, second in wire_shapes(wire):
                if kind == "via":
                    for layer, layer_kind, box in second:
                        if layer_kind == "ROUTING":
                            add(layer, box, owner, "via landings")
                else:
                    add(first, second, owner, "wires")
            for layer, box in rectangles(wire):
                add(layer, box, owner, "patches")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    for layer, layer_kind, box in placed_via(sbox)[1]:
                        if layer_kind == "ROUTING":
                            add(layer, box, owner, "special vias")
                else:
                    add(sbox.getTechLayer().getName(), box_of(sbox), owner, "special wires")
        for pin, layer, box in pin_shapes(net):
            add(layer, box, owner, "pins")

    # Index the metal inside macros too, from their obstructions
    blockages = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() not in blockages:
            blockages[master.getName()] = [box for box in master.getObstructions()
                                           if box.getTechLayer() is not None
                                           and box.getTechLayer().getName() in TRUNK_LAYERS]
        if not blockages[master.getName()]:
            continue
        transform = instance.getTransform()
        for box in blockages[master.getName()]:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            add(box.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1]), f"obstruction of {instance.getName()}",
                "macro obstructions")
    say("  shapes of other nets near the trunk: " + ", ".join(f"{count} {kind}"
                                                                for kind, count in sorted(indexed.items())))

    # Find the nearest shape of another net
    nearest = {}
    close = 0
    for layer, box, kind, trunk, owner in shapes:
        best = None
        for gx in range(int((box[0] - search) // bucket), int((box[2] + search) // bucket) + 1):
            for gy in range(int((box[1] - search) // bucket), int((box[3] + search) // bucket) + 1):
                for other, other_owner in index.get((layer, gx, gy), ()):
                    if other_owner == owner:
                        continue
                    distance = gap(box, other)
                    if best is None or distance < best[0]:
                        best = (distance, other_owner, other)
        key = (layer, kind)
        count, worst = nearest.get(key, (0, None))
        if best is not None and (worst is None or best[0] < worst[0]):
            worst = (best[0], trunk.name, best[1], box)
        nearest[key] = (count + 1, worst)
        if best is not None and best[0] < limit - 1e-6:
            close += 1
            exceptions.append(f"{trunk.name}: {layer} {kind} at {where(box, dbu)} is {best[0] / dbu:.3f} um from "
                              f"{nets.get(best[1], best[1])} at {where(best[2], dbu)}")
    for (layer, kind), (count, worst) in sorted(nearest.items()):
        if worst is None:
            say(f"  {layer} {kind}: {count} shapes, no other net within {SEARCH_UM:.1f} um")
            continue
        say(f"  {layer} {kind}: {count} shapes, nearest other net {worst[0] / dbu:.3f} um ({worst[1]} to "
            f"{nets.get(worst[2], worst[2])} at {where(worst[3], dbu)})")
    say(f"  {close} trunk shapes closer than {TRUNK_SPACING_UM:.2f} um to another net")


def direct_path(trunk, cut, layer, facing):
    """How a cut meets the trunk on one layer without crossing metal, or None when it doesn't."""
    if any(inside(cut, segment) for segment in trunk.segments.get(layer, [])):
        return "inside a trunk segment"
    for other_index, other in trunk.cuts_on(layer, facing):
        if inside(cut, other) or inside(other, cut):
            return "on the next cut"
    for pin, pin_layer, box in trunk.pins:
        if pin_layer == layer and overlaps(cut, box):
            return "on a block pin" if "/" not in pin else "on a cell pin"
    return None


# Judge where each cut lands on the trunk layers
def check_cuts(trunks, dbu, say, exceptions):
    kinds = Counter()
    for trunk in trunks:
        for via in trunk.vias:
            if len(via["cuts"]) != 1:
                exceptions.append(f"{trunk.name}: via {via['name']} has {len(via['cuts'])} cuts")
        for index, cut, layer, side, facing in trunk.cut_sides():
            if layer not in TRUNK_LAYERS:
                continue
            path = direct_path(trunk, cut, layer, facing)
            if path in ("inside a trunk segment", "on the next cut"):
                kinds[(layer, side, path)] += 1
                continue
            kinds[(layer, side, "elsewhere")] += 1
            exceptions.append(f"{trunk.name}: {trunk.vias[index]['name']} cut at {where(cut, dbu)} lies neither "
                              f"inside a {layer} trunk segment nor on the next cut")
    for (layer, side, path), count in sorted(kinds.items()):
        say(f"  {layer} cuts from {side} {path}: {count}")
    say(f"  {sum(kinds.values())} cut landings on {' and '.join(TRUNK_LAYERS)}")


def uncovered(box, covers):
    """Area of a box outside the union of others, in square database units."""
    xs = sorted({box[0], box[2]} | {min(max(c[i], box[0]), box[2]) for c in covers for i in (0, 2)})
    ys = sorted({box[1], box[3]} | {min(max(c[i], box[1]), box[3]) for c in covers for i in (1, 3)})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(c[0] <= cx <= c[2] and c[1] <= cy <= c[3] for c in covers):
                area += (x2 - x1) * (y2 - y1)
    return area


def pieces(trunk):
    """Groups of the net's segments, vias and pins joined without crossing a landing or patch."""
    nodes = []
    for layer, boxes in trunk.segments.items():
        nodes += [("segment", {layer: [box]}) for box in boxes]
    for via in trunk.vias:
        boxes = defaultdict(list)
        for cut_layer, cut in via["cuts"]:
            boxes[via["bottom"]].append(cut)
            boxes[via["top"]].append(cut)
        nodes.append(("via", boxes))
    pins = defaultdict(lambda: defaultdict(list))
    for pin, layer, box in trunk.pins:
        pins[pin][layer].append(box)
    nodes += [("pin", boxes) for boxes in pins.values()]
    parent = list(range(len(nodes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if nodes[first][0] == "pin" and nodes[second][0] == "pin":
                continue
            joined = any(overlaps(a, b) for layer, boxes in nodes[first][1].items()
                         for a in boxes for b in nodes[second][1].get(layer, ()))
            if joined:
                parent[root(first)] = root(second)
    groups = defaultdict(list)
    for item, node in enumerate(nodes):
        groups[root(item)].append(node)
    return sorted(groups.values(), key=len, reverse=True)


# Follow the current from each cut, and join each net without its landings and patches
def check_series(trunks, dbu, say, exceptions):
    kinds = Counter()
    longest = 0.0
    joined = 0
    for trunk in trunks:
        for index, cut, layer, side, facing in trunk.cut_sides():
            path = direct_path(trunk, cut, layer, facing)
            if path is not None:
                kinds[(layer, side, path)] += 1
                continue
            # The current crosses narrow metal from the cut to whatever it reaches first
            facing_cuts = [other for other_index, other in trunk.cuts_on(layer, facing)]
            offsets = [max(abs(cut[0] + cut[2] - other[0] - other[2]), abs(cut[1] + cut[3] - other[1] - other[3])) / 2
                       for other in facing_cuts if overlaps(cut, other)]
            targets = trunk.segments.get(layer, []) + facing_cuts + [box for pin, pin_layer, box in trunk.pins
                                                                      if pin_layer == layer]
            if offsets:
                series = min(offsets)
            elif targets:
                series = min(gap(cut, target) for target in targets)
            else:
                series = None
            if series == 0:
                kinds[(layer, side, "touching a segment, cut or pin at its edge")] += 1
                continue
            kinds[(layer, side, "through a landing or patch")] += 1
            if series is None:
                exceptions.append(f"{trunk.name}: {trunk.vias[index]['name']} cut at {where(cut, dbu)} reaches "
                                  f"nothing of its net on {layer} but landings and patches")
                continue
            longest = max(longest, series / dbu)
            exceptions.append(f"{trunk.name}: {trunk.vias[index]['name']} cut at {where(cut, dbu)} reaches the "
                              f"trunk on {layer} through {series / dbu:.3f} um of landing or patch")
        groups = pieces(trunk)
        joined += len(groups) == 1
        if len(groups) > 1:
            kind, boxes = groups[-1][0]
            layer, box = next((layer, items[0]) for layer, items in boxes.items() if items)
            exceptions.append(f"{trunk.name}: {len(groups)} pieces joined only through landings or patches, one of "
                              f"them a {kind} on {layer} at {where(box, dbu)}")
    for (layer, side, path), count in sorted(kinds.items()):
        say(f"  {layer} cuts from {side} {path}: {count}")
    say(f"  longest series length {longest:.3f} um, {joined} of {len(trunks)} nets joined through segments, cuts "
        f"and pins alone")

    # Sort the patches on the trunk layers by where they lie
    places = Counter()
    overhang = defaultdict(list)
    for trunk in trunks:
        for layer, box in trunk.rects:
            if layer not in TRUNK_LAYERS:
                continue
            wires = trunk.segments.get(layer, [])
            outside = uncovered(box, wires)
            touching = [(side, cut) for index, cut, cut_layer, side, facing in trunk.cut_sides()
                        if cut_layer == layer and overlaps(cut, box)]
            sides = {side for side, cut in touching}
            if outside == 0:
                place = "inside a trunk segment"
            elif touching and all(any(inside(cut, wire) for wire in wires) for side, cut in touching):
                place = "overhanging a trunk segment at a cut inside it"
            elif sides == {"above", "below"}:
                place = "at a stacked landing"
            else:
                place = "elsewhere"
            places[(layer, place)] += 1
            overhang[(layer, place)].append(outside / dbu / dbu)
    for (layer, place), count in sorted(places.items()):
        areas = overhang[(layer, place)]
        say(f"  {layer} patches {place}: {count}, {min(areas):.4f} to {max(areas):.4f} um2 outside the segments")


# Judge the average current of each cut and segment against its life limit
def check_current(design, trunks, dbu, frequencies, slews, corner, say, exceptions):
    cells = {}
    for trunk in trunks:
        for iterm in trunk.net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if master not in cells:
                cells[master] = tcl(design, f"sta::find_liberty_cell {master}") != "NULL"
    missing = sorted(master for master, found in cells.items() if not found)
    if missing:
        raise RuntimeError(f"no {PIN_CORNER} Liberty cell for " + ", ".join(missing))

    # Extract only after the geometry parts, because extraction drops the router's patches from the wires
    tcl(design, "define_process_corner -ext_model_index 0 X")
    tcl(design, "extract_parasitics -ext_model_file $extraction_rules")
    timing = Timing(design)
    scene = timing.cmdCorner()
    say(f"  limits for {LIFE_YEARS:.0f} years at {LIFE_CELSIUS:.0f} C: scale {LIFE_SCALE:.3f}, cut {CUT_LIMIT:.3f} mA, "
        f"{TRUNK_WIDTH_UM:.2f} um segment {SEGMENT_LIMIT:.3f} mA")

    worst = None
    cuts = 0
    segments = 0
    over = Counter()
    by_clock = {}
    for trunk in trunks:
        if trunk.clock not in frequencies:
            raise RuntimeError(f"clock {trunk.clock} of {trunk.name} has no create_clock in the constraints")
        pins = sum(timing.getPortCap(iterm, scene, Timing.Max) for iterm in trunk.net.getITerms()
                   if iterm.isInputSignal()) * 1e12
        wire = trunk.net.getTotalCapacitance(0, True) * 1e-3
        if wire <= 0:
            raise RuntimeError(f"{trunk.name} has no extracted wire capacitance")
        frequency = frequencies[trunk.clock]
        current = (pins + wire) * SUPPLY_V * frequency * 1e-3
        item = (current, trunk, pins, wire, frequency)
        if worst is None or current > worst[0]:
            worst = item
        if trunk.clock not in by_clock or current > by_clock[trunk.clock][0]:
            by_clock[trunk.clock] = item
        for via in trunk.vias:
            for cut_layer, cut in via["cuts"]:
                cuts += 1
                if cut_layer not in CUT_LAYERS:
                    over["cut"] += 1
                    exceptions.append(f"{trunk.name}: cut on {cut_layer} at {where(cut, dbu)}, for which no limit "
                                      f"is known here")
                elif current > CUT_LIMIT:
                    over["cut"] += 1
                    exceptions.append(f"{trunk.name}: {cut_layer} cut at {where(cut, dbu)} carries {current:.4f} mA, "
                                      f"over its limit of {CUT_LIMIT:.3f} mA")
        for layer in TRUNK_LAYERS:
            for box in trunk.segments.get(layer, []):
                width = min(box[2] - box[0], box[3] - box[1]) / dbu
                limit = WIRE_LIMIT_MA_PER_UM * width * LIFE_SCALE
                segments += 1
                if current > limit:
                    over["segment"] += 1
                    exceptions.append(f"{trunk.name}: {layer} segment {width:.3f} um wide at {where(box, dbu)} "
                                      f"carries {current:.4f} mA, over its limit of {limit:.3f} mA")

    for clock, (current, trunk, pins, wire, frequency) in sorted(by_clock.items()):
        say(f"  {clock} at {frequency:.1f} MHz: worst {trunk.name}, {pins + wire:.4f} pF, {current:.4f} mA")
    current, trunk, pins, wire, frequency = worst
    driver = next((iterm for iterm in trunk.net.getITerms() if iterm.isOutputSignal()), None)
    if driver is not None:
        label = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
        box = driver.getBBox()
    else:
        bterm = next(iter(trunk.net.getBTerms()))
        label = f"port {bterm.getName()}"
        box = bterm.getBBox()
    say(f"  worst cut: the stack at {label} ({(box.xMin() + box.xMax()) / 2 / dbu:.2f}, "
        f"{(box.yMin() + box.yMax()) / 2 / dbu:.2f}) on {trunk.name}, {pins + wire:.4f} pF ({pins:.4f} pins + "
        f"{wire:.4f} wire) at {frequency:.1f} MHz and {SUPPLY_V:.2f} V: {current:.4f} mA against {CUT_LIMIT:.3f} mA "
        f"({current / CUT_LIMIT:.0%}), and {current / SEGMENT_LIMIT:.0%} of the segment limit")
    slew = slews.get(trunk.name)
    if slew:
        # One triangular pulse of the whole charge on each edge, as long as the driver's full edge
        edge = slew * 1e-9 / SLEW_SPAN
        charge = (pins + wire) * 1e-12 * SUPPLY_V
        say(f"  RMS {charge * math.sqrt(8.0 * frequency * 1e6 / (3.0 * edge)) * 1e3:.3f} mA and peak "
            f"{2.0 * charge / edge * 1e3:.2f} mA with the driver's {slew:.3f} ns slew at {corner}, not judged")
    say(f"  {cuts} cuts and {segments} segments judged, {over['cut']} cuts and {over['segment']} segments over "
        f"their limits")


def main():
    if len(sys.argv) != 4:
        print("usage: clock_trunks.py DATABASE.odb CLOCK_TREE_REPORT.tsv OUTPUT.txt")
        return 2
    odb_path, tree_path, output_path = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    if not odb_path.exists():
        raise SystemExit(f"FAIL  {odb_path} is missing")

    facts, rows = read_report(tree_path)
    trunks = trunk_nets(rows)
    slews = {row["net"]: row["slew_ns"] for row in rows if row["kind"] in ("driver", "port")}
    print(RULE)
    print(f"trunk nets from {tree_path}: " + ", ".join(f"{clock} {len(nets)}" for clock, nets in trunks.items()))

    lines = [f"Clock trunks of {odb_path}", "", RULE, ""]
    results = {part: [] for part in PARTS}
    broken = {}

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Read the kit's typical Liberty before the database, so that the timer links it
    tech = Tech()
    design = Design(tech)
    try:
        for settings in ("flow/settings.tcl", "flow/layout_settings.tcl"):
            tcl(design, f"source {ROOT / settings}")
        tcl(design, "set_thread_count 4")
        tcl(design, f"read_liberty $platform_dir/lib/sg13g2_stdcell_{PIN_CORNER}.lib")
        tcl(design, "foreach master $macro_masters { read_liberty [glob $sram_dir/lib/${master}_"
                    f"{PIN_CORNER.split('_')[0]}_*.lib] }}")
        frequencies = clock_frequencies(tree_path.with_suffix(".sdc"))
    except Exception as error:
        broken["current"] = f"{error}"
    design.readDb(str(odb_path))
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"FAIL  {odb_path} holds no block")
    dbu = block.getDbUnitsPerMicron()

    # Collect each trunk net's shapes
    collected = []
    for clock, names in trunks.items():
        for name in names:
            net = find_net(block, name)
            if net is None:
                results["layer and width"].append(f"{name}: not in the database")
            elif net.getWire() is None:
                results["layer and width"].append(f"{name}: not routed")
            else:
                collected.append(Trunk(clock, name, net, dbu))
    say(f"{len(collected)} routed trunk nets of {sum(len(names) for names in trunks.values())}")

    for part, run in (("layer and width", lambda: check_layers(collected, dbu, say, results["layer and width"])),
                      ("spacing", lambda: check_spacing(block, collected, dbu, say, results["spacing"])),
                      ("cut placement", lambda: check_cuts(collected, dbu, say, results["cut placement"])),
                      ("series", lambda: check_series(collected, dbu, say, results["series"])),
                      ("current", lambda: check_current(design, collected, dbu, frequencies, slews,
                                                        facts.get("corner", "its corner"), say, results["current"]))):
        say("")
        say(f"{part}:")
        if part in broken:
            say(f"  could not run: {broken[part]}")
            continue
        try:
            run()
        except Exception as error:
            broken[part] = f"{error!r}"
            say(f"  could not run: {error!r}")
            continue
        say(f"  {len(results[part])} exceptions")

    # Net by net listing
    lines += ["", "Trunk nets", ""]
    for trunk in collected:
        lines.append(f"{trunk.clock} {trunk.name}")
        for layer, boxes in sorted(trunk.segments.items()):
            lines += [f"    segment {layer:8} {where(box, dbu)}" for box in boxes]
        lines += [f"    piece   {layer:8} {where(box, dbu)}" for layer, box in trunk.squares]
        for via in trunk.vias:
            lines += [f"    via     {via['name']:8} {where(cut, dbu)}" for cut_layer, cut in via["cuts"]]
        lines += [f"    patch   {layer:8} {where(box, dbu)}" for layer, box in trunk.rects]
    lines += ["", "Exceptions", ""]
    for part in PARTS:
        lines += [f"EXCEPTION  {part}: {text}" for text in results[part]]
        if part in broken:
            lines.append(f"FAIL  {part} could not run: {broken[part]}")
    if not any(results.values()) and not broken:
        lines.append("none")
    output_path.parent.mkdir(parents=True, exist_ok=True)
    output_path.write_text("\n".join(lines) + "\n")
    print(f"report in {output_path}")

    count = sum(len(names) for names in trunks.values())
    if not count:
        print("FAIL  no trunk net found")
        return 1
    total = 0
    for part in PARTS:
        for line in results[part][:10]:
            print(f"EXCEPTION  {part}: {line}")
        if len(results[part]) > 10:
            print(f"and {len(results[part]) - 10} more on {part}")
        total += len(results[part])
        if part in broken:
            print(f"FAIL  {part} could not run: {broken[part]}")
    if total or broken:
        print(f"clock trunk check FAILED: {total} exceptions, " + ", ".join(
            f"{part} {'could not run' if part in broken else len(results[part])}" for part in PARTS))
        return 1
    print("clock trunk check passed: no exception in " + ", ".join(PARTS))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
