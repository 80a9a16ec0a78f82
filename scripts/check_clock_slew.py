"""Clock slew at every pin of each clock tree"""

import sys
from collections import defaultdict

from clock_reports import read_report

LIMIT_NS = 0.4
LISTED = 20


def main():
    if len(sys.argv) < 2:
        print("usage: check_clock_slew.py REPORT.tsv ...")
        return 2
    misses = 0
    for path in sys.argv[1:]:
        facts, rows = read_report(path)
        print(f"{facts['mode']} at {facts['corner']}, {facts['parasitics']} parasitics:")
        if facts["parasitics"] != "extracted":
            print("  note: parasitics are estimated, so these slews only show the tree's structure")
        by_clock = defaultdict(list)
        for row in rows:
            by_clock[row["clock"]].append(row)
        for clock, pins in by_clock.items():
            worst = max(pins, key=lambda row: row["slew_ns"])
            over = sorted((row for row in pins if row["slew_ns"] > LIMIT_NS), key=lambda row: -row["slew_ns"])
            kinds = defaultdict(int)
            for row in pins:
                kinds[row["kind"]] += 1
            print(f"  {'FAIL' if over else 'PASS'}  {clock:8} {len(pins):6} pins "
                  f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
                  f"worst {worst['slew_ns']:.3f} ns at {worst['pin']} ({worst['master']}), {len(over)} over {LIMIT_NS} ns")
            for row in over[:LISTED]:
                print(f"        {row['slew_ns']:.3f} ns  {row['pin']}  {row['master']}  on {row['net']}")
            if len(over) > LISTED:
                print(f"        and {len(over) - LISTED} more")
            misses += len(over)
    if misses:
        print(f"clock slew check FAILED: {misses} pins over {LIMIT_NS} ns")
        return 1
    print(f"clock slew check passed: every clock pin at most {LIMIT_NS} ns in {len(sys.argv) - 1} mode and corner pairs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
