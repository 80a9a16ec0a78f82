"""Registers of the counter clear ECO against the new RTL's synthesis"""

import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*sg13g2_s?df\w+\s+\\?(\S+)\s*\(", re.M)


def registers(path):
    return set(FLOP.findall(Path(path).read_text()))


def main():
    start_synthesis, new_synthesis, layout = sys.argv[1:4]
    before = registers(start_synthesis)
    after = registers(new_synthesis)
    added = sorted(after - before)
    removed = sorted(before - after)
    print(f"registers: {len(before)} in release 1.1's synthesis, {len(after)} in the new RTL's")
    for name in added:
        print(f"  added   {name}")
    for name in removed:
        print(f"  removed {name}")

    # The layout must hold the new synthesis's registers under the same names, and no other
    placed = registers(layout)
    missing = sorted(after - placed)
    extra = sorted(placed - after)
    for name in missing:
        print(f"FAIL  {name} of the new synthesis is not in {layout}")
    for name in extra:
        print(f"FAIL  {name} of {layout} is not in the new synthesis")
    if missing or extra:
        raise SystemExit(1)
    print(f"PASS  the {len(placed)} registers of {layout} are those of the new synthesis, by name")


if __name__ == "__main__":
    main()
