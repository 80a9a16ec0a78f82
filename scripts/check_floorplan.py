"""Floorplan and scan check"""

import json
import re
import sys
from pathlib import Path

import odb

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
BUCKET = "RM_IHPSG13_1P_256x48_c2_bm_bist"
QUEUE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CLOCK_PORTS = ("clk_core", "clk_fab", "clk_dl")
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
TOLERANCE = 1.0

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    """Scalar settings of the flow, as numbers where they parse."""
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set (\w+) (\S+)$", line.strip())
        if match:
            name, value = match.groups()
            try:
                values[name] = float(value)
            except ValueError:
                values[name] = value
    return values


def load(odb_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    block = database.getChip().getBlock()
    return database, block


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1, self.x2, self.y2 = x1, y1, x2, y2

    @property
    def area(self):
        return max(0.0, self.x2 - self.x1) * max(0.0, self.y2 - self.y1)

    def overlap(self, other):
        return Box(max(self.x1, other.x1), max(self.y1, other.y1), min(self.x2, other.x2), min(self.y2, other.y2)).area

    def contains(self, x, y):
        return self.x1 <= x < self.x2 and self.y1 <= y < self.y2

    def grown(self, margin):
        return Box(self.x1 - margin, self.y1 - margin, self.x2 + margin, self.y2 + margin)

    def __repr__(self):
        return f"({self.x1:.1f}, {self.y1:.1f}) to ({self.x2:.1f}, {self.y2:.1f})"


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py PLACED.odb SCAN_CHAINS.json")
        sys.exit(2)
    odb_path, chains_path = Path(sys.argv[1]), Path(sys.argv[2])
    settings = read_settings(SETTINGS)
    needed = ["target_utilization", "aspect_ratio", "macro_halo", "pin_channel", "pair_gap", "queue_east_clearance",
              "queue_lane_gap_min", "region_density_max", "utilization_tolerance", "scan_max_chain", "signal_layers",
              "spare_prefix"]
    missing = [name for name in needed if name not in settings]
    if missing:
        print(f"FAIL  settings: {SETTINGS} lacks {', '.join(missing)}")
        sys.exit(1)
    print(f"checking {odb_path} against {SETTINGS}")

    database, block = load(odb_path)
    dbu = block.getDbUnitsPerMicron()

    def box_of(rect):
        return Box(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    core = box_of(block.getCoreArea())
    die = box_of(block.getDieArea())

    # Settings against the specification
    report("settings", settings["target_utilization"] == 0.52 and settings["aspect_ratio"] == 1.4
           and settings["signal_layers"] == "Metal2-Metal5" and settings["scan_max_chain"] <= 600,
           f"utilization {settings['target_utilization']}, aspect {settings['aspect_ratio']}, "
           f"signal layers {settings['signal_layers']}, chains of {settings['scan_max_chain']:.0f} at most")

    # Outline
    aspect = (core.y2 - core.y1) / (core.x2 - core.x1)
    report("outline", abs(aspect - settings["aspect_ratio"]) <= 0.02,
           f"core {core.x2 - core.x1:.1f} x {core.y2 - core.y1:.1f} um, height over width {aspect:.3f}")

    # Instances
    macros = {BUCKET: [], QUEUE: []}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in macros:
            macros[master.getName()].append(inst)
        elif not master.isBlock():
            cells.append(inst)
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report("placed", not unplaced, f"{len(cells)} cells, {len(unplaced)} unplaced" +
           (f" ({', '.join(unplaced[:5])})" if unplaced else ""))

    cell_area = sum(box_of(inst.getBBox()).area for inst in cells)
    macro_boxes = {inst.getName(): box_of(inst.getBBox()) for group in macros.values() for inst in group}
    macro_area = sum(box.area for box in macro_boxes.values())
    utilization = (cell_area + macro_area) / core.area
    report("utilization", abs(utilization - settings["target_utilization"]) <= settings["utilization_tolerance"],
           f"{utilization:.3f} of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
           f"target {settings['target_utilization']} within {settings['utilization_tolerance']}")

    # Macros: count, legality and orientation
    report("macro count", len(macros[BUCKET]) == 8 and len(macros[QUEUE]) == 2,
           f"{len(macros[BUCKET])} bucket and {len(macros[QUEUE])} queue macros")
    if len(macros[BUCKET]) != 8 or len(macros[QUEUE]) != 2:
        finish()
    names = sorted(macro_boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if macro_boxes[a].overlap(macro_boxes[b]) > 0]
    outside = [name for name, box in macro_boxes.items() if box.x1 < core.x1 or box.y1 < core.y1
               or box.x2 > core.x2 or box.y2 > core.y2]
    off_grid = [inst.getName() for group in macros.values() for inst in group
                if inst.getLocation()[0] % 5 or inst.getLocation()[1] % 5]
    unfixed = [inst.getName() for group in macros.values() for inst in group
               if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report("macro legality", not (overlaps or outside or off_grid or unfixed),
           f"{len(overlaps)} overlaps, {len(outside)} outside the core, {len(off_grid)} off the 5 nm grid, "
           f"{len(unfixed)} not fixed")

    buckets = {}
    for inst in macros[BUCKET]:
        match = re.search(r"u_bank_(\d)_(\d)", inst.getName()) or re.search(r"\[(\d)\\?\]\.u_bank_(\d)", inst.getName())
        if not match:
            report("bucket names", False, f"can't read lane and bank from {inst.getName()}")
            finish()
        buckets[(int(match.group(1)), int(match.group(2)))] = inst
    queues = {}
    for inst in macros[QUEUE]:
        match = re.search(r"u_bank_(\d)", inst.getName())
        queues[int(match.group(1))] = inst

    wrong = [f"{inst.getName()} {inst.getOrient()}" for (lane, bank), inst in buckets.items()
             if inst.getOrient() != ("R0" if bank == 1 else "MX")]
    wrong += [f"{inst.getName()} {inst.getOrient()}" for bank, inst in queues.items()
              if inst.getOrient() != ("R0" if bank == 1 else "MX")]
    report("macro orientation", not wrong, "bank 1 in N above, bank 0 in FS below" +
           (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    # Bucket column: one west column, lane 0 north, channels and gaps as set
    box = {key: box_of(inst.getBBox()) for key, inst in buckets.items()}
    lefts = {round(b.x1, 3) for b in box.values()}
    channels = [box[(lane, 1)].y1 - box[(lane, 0)].y2 for lane in range(4)]
    gaps = [box[(lane, 0)].y1 - box[(lane + 1, 1)].y2 for lane in range(3)]
    ordered = all(box[(lane, 0)].y1 > box[(lane + 1, 1)].y2 for lane in range(3))
    column_left = min(b.x1 for b in box.values())
    column_right = max(b.x2 for b in box.values())
    strip = column_left - core.x1
    ok = (len(lefts) == 1 and ordered and all(abs(c - settings["pin_channel"]) <= TOLERANCE for c in channels)
          and all(abs(g - settings["pair_gap"]) <= TOLERANCE for g in gaps) and strip < core.x2 - column_right)
    report("bucket column", ok,
           f"left edge {column_left:.1f} um (west strip {strip:.1f} um), lanes north to south {ordered}, "
           f"channels {', '.join(f'{c:.1f}' for c in channels)} um, gaps {', '.join(f'{g:.1f}' for g in gaps)} um")

    # Output queue: north-east, shared channel, clear of the east edge and above lane 0
    upper, lower = box_of(queues[1].getBBox()), box_of(queues[0].getBBox())
    clearance = core.x2 - max(upper.x2, lower.x2)
    channel = upper.y1 - lower.y2
    above = lower.y1 - box[(0, 1)].y2
    ok = (abs(upper.x1 - lower.x1) < 0.01 and abs(channel - settings["pin_channel"]) <= TOLERANCE
          and clearance >= 40.0 and above >= settings["queue_lane_gap_min"]
          and core.y2 - upper.y2 <= settings["macro_halo"] + TOLERANCE)
    report("output queue", ok,
           f"east clearance {clearance:.1f} um, channel {channel:.1f} um, {above:.1f} um above lane 0, "
           f"top {core.y2 - upper.y2:.1f} um under the core edge")

    # Keep-outs: halos free of cells and soft blockages over the gaps between pairs
    halo = settings["macro_halo"]
    intruders = []
    for inst in cells:
        cell = box_of(inst.getBBox())
        for name, macro in macro_boxes.items():
            if cell.overlap(macro.grown(halo - 0.01)) > 0:
                intruders.append(f"{inst.getName()} in the halo of {name}")
                break
    report("halos", not intruders, f"{len(intruders)} cells inside a {halo:.1f} um macro halo" +
           (f" ({'; '.join(intruders[:3])})" if intruders else ""))
    soft = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    covered = []
    for lane in range(3):
        gap = Box(column_left, box[(lane + 1, 1)].y2, column_right, box[(lane, 0)].y1)
        covered.append(any(blockage.overlap(gap) >= 0.99 * gap.area for blockage in soft))
    report("soft blockages", all(covered), f"{sum(covered)} of 3 gaps between pairs covered, {len(soft)} in all")

    # Density region by region
    regions = {}
    for lane in range(4):
        band = Box(core.x1, box[(lane, 0)].y1, column_left, box[(lane, 1)].y2)
        regions[f"lane {lane} strip"] = band
        regions[f"lane {lane} channel"] = Box(column_left, box[(lane, 0)].y2, column_right, box[(lane, 1)].y1)
    regions["queue channel"] = Box(lower.x1, lower.y2, lower.x2, upper.y1)
    regions["east logic"] = Box(column_right, core.y1, core.x2, lower.y1)
    regions["north-west"] = Box(core.x1, box[(0, 1)].y2, lower.x1, core.y2)
    worst = 0.0
    lines = []
    for name, region in regions.items():
        blocked = sum(region.overlap(macro.grown(halo)) for macro in macro_boxes.values())
        free = region.area - blocked
        used = sum(region.overlap(box_of(inst.getBBox())) for inst in cells
                   if region.grown(5.0).contains(*(c / dbu for c in inst.getLocation())))
        density = used / free if free > 0 else 0.0
        worst = max(worst, density)
        lines.append(f"{name} {density:.2f}")
    report("region density", worst <= settings["region_density_max"],
           f"at most {settings['region_density_max']}: " + ", ".join(lines))

    # Pins by side and layer
    side_of = {}
    pin_layers = set()
    pin_boxes = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pin_layers.add(shape.getTechLayer().getName())
                pin = box_of(shape)
                pin_boxes[bterm.getName()] = pin
                x, y = (pin.x1 + pin.x2) / 2, (pin.y1 + pin.y2) / 2
                distances = {"west": x - die.x1, "east": die.x2 - x, "south": y - die.y1, "north": die.y2 - y}
                side_of[bterm.getName()] = min(distances, key=distances.get)
    supply = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    expected = []
    misplaced = []
    for name in sorted(side_of):
        if name in supply:
            continue
        if re.match(r"lane\d", name):
            side = "west"
        elif name.startswith("dl_") or name == "clk_dl":
            side = "east"
        elif re.match(r"(ahb_|tc_|rst_)", name) or name in ("clk_fab", "clk_core"):
            side = "north"
        elif name.startswith("scan_") or name == "test_mode":
            side = "south"
        else:
            misplaced.append(f"{name} has no side")
            continue
        expected.append(name)
        if side_of[name] != side:
            misplaced.append(f"{name} on the {side_of[name]} edge, not the {side}")
    for name in expected:
        match = re.match(r"lane(\d)", name)
        if match and side_of[name] == "west":
            lane = int(match.group(1))
            y = (pin_boxes[name].y1 + pin_boxes[name].y2) / 2
            if not box[(lane, 0)].y1 - TOLERANCE <= y <= box[(lane, 1)].y2 + TOLERANCE:
                misplaced.append(f"{name} outside lane {lane}'s band")
    if "clk_core" in pin_boxes and pin_boxes["clk_core"].x2 > upper.x1:
        misplaced.append("clk_core east of the output queue")
    report("pins", not misplaced and len(expected) + len(supply) == len(list(block.getBTerms())),
           f"{len(expected)} signal pins on their sides" + (f"; {'; '.join(misplaced[:6])}" if misplaced else ""))
    signal_pin_layers = {shape.getTechLayer().getName() for bterm in block.getBTerms()
                         if bterm.getName() not in supply for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
    report("pin layers", signal_pin_layers <= set(SIGNAL_LAYERS), f"signal pins on {', '.join(sorted(signal_pin_layers))}")

    # Routing layers: supply pins on TopMetal1, nothing on TopMetal2, Metal5 only over macros
    supply_layers = {shape.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getName() in supply
                     for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
    stray = []
    top_metal2 = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getWireShapeType() == "DRCFILL":
                    continue
                layer = shape.getTechLayer().getName()
                if layer == "TopMetal2":
                    top_metal2 += 1
                if layer == "Metal5":
                    strap = box_of(shape)
                    if not any(macro.grown(halo + TOLERANCE).overlap(strap) >= 0.99 * strap.area
                               for macro in macro_boxes.values()):
                        stray.append(repr(strap))
        for wire_layer in wire_layers(net):
            if wire_layer not in SIGNAL_LAYERS and wire_layer != "Metal1":
                stray.append(f"{net.getName()} routed on {wire_layer}")
    report("supply layers", supply_layers == {"TopMetal1"} and not top_metal2 and not stray,
           f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}, {top_metal2} shapes on TopMetal2, "
           f"{len(stray)} Metal5 supply shapes away from the macros" + (f" ({stray[0]})" if stray else ""))

    check_chains(block, chains_path, settings)
    finish()


def wire_layers(net):
    """Layers of a net's signal wiring, if it is routed."""
    wire = net.getWire()
    if wire is None:
        return set()
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()) is not None


def source_port(net):
    """The input port that drives a net through buffers, if any."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not is_buffer(driver.getInst()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


def is_scan_out_gate(inst, pin):
    """The AND that holds a scan output low outside shift passes its chain input A when B is the scan enable."""
    if not inst.getName().startswith("scan_out_gate_") or pin != "A":
        return False
    return source_port(inst.findITerm("B").getNet()) == "scan_en"


def check_chains(block, chains_path, settings):
    """Trace every chain from scan_in to scan_out through the database."""
    if not chains_path.exists():
        report("scan chains", False, f"{chains_path} is missing")
        return
    recorded = json.loads(chains_path.read_text())["chains"]
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None}
    roots = {}

    def clock_root(net):
        seen = []
        for _ in range(64):
            if net is None:
                return None
            if net.getName() in roots:
                root = roots[net.getName()]
                break
            if net.getBTerms():
                root = net.getBTerms()[0].getName()
                break
            seen.append(net.getName())
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            pin = "CLK" if inst.getMaster().getName() == "sg13g2_slgcp_1" else "A"
            if inst.getMaster().getName() != "sg13g2_slgcp_1" and not is_buffer(inst):
                return None
            net = inst.findITerm(pin).getNet()
        else:
            return None
        for name in seen:
            roots[name] = root
        return root

    def downstream(net):
        """Scan inputs and ports reached from a net through buffers."""
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append(("port", bterm.getName()))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD" and inst.getName() in scan_flops:
                    found.append(("flop", inst.getName()))
                elif is_buffer(inst) or is_scan_out_gate(inst, iterm.getMTerm().getName()):
                    queue.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
        return found

    problems = []
    lengths = []
    visited_flops = set()
    ports = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]", bterm.getName())),
                   key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    for bterm in ports:
        index = int(re.search(r"\d+", bterm.getName()).group())
        members = []
        reached = [item for item in downstream(bterm.getNet()) if item[0] == "flop"]
        if len(reached) != 1:
            problems.append(f"scan_in[{index}] reaches {len(reached)} scan inputs")
            continue
        current = scan_flops[reached[0][1]]
        end = None
        while True:
            if current.getName() in visited_flops:
                problems.append(f"chain {index} loops at {current.getName()}")
                break
            visited_flops.add(current.getName())
            members.append(current)
            following = downstream(current.findITerm("Q").getNet())
            flops = [name for kind, name in following if kind == "flop"]
            outputs = [name for kind, name in following if kind == "port" and name.startswith("scan_out")]
            if len(flops) == 1 and not outputs:
                current = scan_flops[flops[0]]
            elif not flops and outputs == [f"scan_out[{index}]"]:
                end = outputs[0]
                break
            else:
                problems.append(f"chain {index} forks or ends wrongly after {current.getName()} ({following[:3]})")
                break
        if end is None:
            continue
        domains = {clock_root(flop.findITerm("CLK").getNet()) for flop in members}
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {index} mixes clocks {sorted(map(str, domains))}")
        if ".stage1" in members[-1].getName():
            problems.append(f"chain {index} ends on the first synchronizer stage {members[-1].getName()}")
        if len(members) > settings["scan_max_chain"]:
            problems.append(f"chain {index} holds {len(members)} flops")
        record = next((chain for chain in recorded if chain["index"] == index), None)
        if record is None or len(record["flops"]) != len(members):
            problems.append(f"chain {index} differs from {chains_path.name}")
        lengths.append(len(members))

    spares = {name for name in scan_flops if name.startswith(settings["spare_prefix"])}
    unchained = set(scan_flops) - visited_flops - spares
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}")
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_df") and inst.getName() not in scan_flops]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    enable = block.findNet("scan_en")
    reached = set()
    queue = [enable]
    while queue:
        net = queue.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                queue.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
            else:
                reached.add((inst.getName(), iterm.getMTerm().getName()))
    gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
    no_enable = [name for name in scan_flops if (name, "SCE") not in reached]
    no_enable += [name for name in gates if (name, "SCE") not in reached]
    if no_enable:
        problems.append(f"{len(no_enable)} flops or clock gates without scan_en, such as {no_enable[0]}")

    report("scan chains", not problems,
           f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
           f"{len(visited_flops)} of {len(scan_flops) - len(spares)} flops, {len(spares)} spare flops outside them, "
           f"{len(gates)} clock gates on scan_en" +
           (f"; {'; '.join(problems[:5])}" if problems else ""))


def finish():
    if failures:
        print(f"floorplan check FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("floorplan check passed")
    sys.exit(0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
