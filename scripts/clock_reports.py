"""Clock tree reports of scripts/clock_tree_report.tcl"""

import csv
import math
from pathlib import Path


def read_report(path):
    """Header facts and pin rows of one mode and corner; a missing or short report stops the check."""
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"FAIL  {path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# mode"):
        raise SystemExit(f"FAIL  {path} is not a clock tree report")
    words = lines[0].split()
    facts = dict(zip(words[1::2], words[2::2]))
    rows = []
    for number, row in enumerate(csv.DictReader(lines[1:], delimiter="\t"), 3):
        try:
            row["slew_ns"] = float(row["slew_ns"])
            row["arrival_ns"] = float(row["arrival_ns"]) if row["arrival_ns"] else None
        except (TypeError, ValueError):
            raise SystemExit(f"FAIL  {path}:{number}: can't read '{row}'")
        if not math.isfinite(row["slew_ns"]) or (row["arrival_ns"] is not None and not math.isfinite(row["arrival_ns"])):
            raise SystemExit(f"FAIL  {path}:{number}: {row['pin']} has no timing")
        rows.append(row)
    if not rows:
        raise SystemExit(f"FAIL  {path} lists no pin")
    return facts, rows
