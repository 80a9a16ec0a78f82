"""Core utilization check"""

import re
import sys
from pathlib import Path

import odb

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"


def setting(text, name):
    match = re.search(rf"^set {name} (\S+)$", text, re.M)
    if not match:
        raise SystemExit(f"FAIL  {SETTINGS} does not set {name}")
    return float(match.group(1))


def main():
    if len(sys.argv) != 2:
        print("usage: check_utilization.py DATABASE.odb")
        return 2
    path = Path(sys.argv[1])
    if not path.exists():
        raise SystemExit(f"FAIL  {path} is missing")

    # Take the target and its tolerance from the flow settings, where the floorplan sized the outline
    text = SETTINGS.read_text()
    target = setting(text, "target_utilization")
    tolerance = setting(text, "utilization_tolerance")
    print(f"target {target:.2f} within {tolerance:.2f}, from {SETTINGS.name}")

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    print(f"{path}: die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, "
          f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um ({core_area:.0f} um2)")

    # Count cells and macros, without fill and other cells that have no signal pin
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    left_out = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macro_area += area
            macros += 1
        elif any(pin.getSigType() not in ("POWER", "GROUND") for pin in master.getMTerms()):
            cell_area += area
            cells += 1
        else:
            left_out[master.getName()] = left_out.get(master.getName(), 0) + 1
    if not cells or not macros:
        raise SystemExit(f"FAIL  found {cells} cells and {macros} macros")
    utilization = (cell_area + macro_area) / core_area
    print(f"{cells} cells ({cell_area:.0f} um2) and {macros} macros ({macro_area:.0f} um2)"
          + (f", leaving out {sum(left_out.values())} fill cells" if left_out else ""))

    ok = abs(utilization - target) <= tolerance
    print(f"{'PASS' if ok else 'FAIL'}  utilization {100 * utilization:.1f}% of the core, "
          f"against {100 * target:.0f}% within {100 * tolerance:.0f} points")
    if not ok:
        print("utilization check FAILED")
        return 1
    print("utilization check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
