"""Start database check of the counter clear ECO"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

FILL = re.compile(r"^sg13g2_fill_\d+$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def slacks(log):
    """Setup and hold slack from the final stage's summary line."""
    for line in Path(log).read_text().splitlines():
        found = re.match(r"final: setup WNS (\S+) ns, TNS \S+ ns, hold WNS slow (\S+) ns, fast (\S+) ns", line)
        if found:
            return {"setup_ns": float(found[1]), "hold_slow_ns": float(found[2]), "hold_fast_ns": float(found[3])}
    raise SystemExit(f"FAIL  no 'final:' slack line in {log}")


def layout_figures(path):
    """Placed cells without fill and macros, and routed wire length."""
    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    cells = sum(1 for inst in block.getInsts()
                if not FILL.match(inst.getMaster().getName()) and not inst.getMaster().isBlock())
    wire = 0
    for net in block.getNets():
        if net.getWire() is not None and not net.isSpecial():
            wire += net.getWire().getLength()
    return {"cells": cells, "wire_um": round(wire / units)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_dir", help="build folder of the rebuilt release 1.1")
    parser.add_argument("reference", help="committed digests and figures of release 1.1")
    parser.add_argument("--record", metavar="RUN", help="write the reference from this build, made by run RUN")
    args = parser.parse_args()
    stage = Path(args.stage_dir)

    print(f"start: reading {stage}")
    for name in ("final.def", "final.v", "final.odb", "11_final.log"):
        if not (stage / name).exists():
            raise SystemExit(f"FAIL  {stage / name} is missing")
    measured = {
        "final_def_sha256": digest(stage / "final.def"),
        "final_netlist_sha256": digest(stage / "final.v"),
        **layout_figures(stage / "final.odb"),
        **slacks(stage / "11_final.log"),
    }

    if args.record:
        record = {"note": f"written by scripts/check_start.py --record from the build of run {args.record}",
                  **measured}
        Path(args.reference).write_text(json.dumps(record, indent=2) + "\n")
        print(f"start: wrote {args.reference}")
        return 0

    reference = json.loads(Path(args.reference).read_text())
    failed = False
    for key, value in measured.items():
        if key not in reference:
            print(f"FAIL  {key}: not in {args.reference}")
            failed = True
            continue
        same = value == reference[key]
        print(f"{'PASS' if same else 'FAIL'}  {key}: {value} (release 1.1: {reference[key]})")
        failed |= not same
    if failed:
        print("FAIL  the rebuilt start differs from release 1.1")
        return 1
    print("PASS  the rebuilt start is release 1.1's routed database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
