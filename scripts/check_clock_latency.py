"""Clock insertion delay and skew per domain"""

import sys
from collections import defaultdict

from clock_reports import read_report

INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6


def main():
    if len(sys.argv) < 2:
        print("usage: check_clock_latency.py REPORT.tsv ...")
        return 2
    print("insertion delay and skew from the latest rising arrival at each flop, latch and macro clock pin")
    misses = 0
    for path in sys.argv[1:]:
        facts, rows = read_report(path)
        print(f"{facts['mode']} at {facts['corner']}, {facts['parasitics']} parasitics:")
        if facts["parasitics"] != "extracted":
            print("  note: parasitics are estimated, so these figures only show the tree's structure")
        sinks = defaultdict(list)
        for row in rows:
            if row["kind"] == "sink":
                sinks[row["clock"]].append(row)
        if not sinks:
            raise SystemExit(f"FAIL  {path} has no clock sink")
        for clock, pins in sinks.items():
            earliest = min(pins, key=lambda row: row["arrival_ns"])
            latest = max(pins, key=lambda row: row["arrival_ns"])
            macros = [row for row in pins if row["master"].startswith("RM_")]
            insertion = latest["arrival_ns"]
            skew = latest["arrival_ns"] - earliest["arrival_ns"]
            failed = insertion > INSERTION_LIMIT_NS or skew > SKEW_LIMIT_NS
            misses += failed
            print(f"  {'FAIL' if failed else 'PASS'}  {clock:8} {len(pins):6} sinks ({len(macros)} macro pins), "
                  f"insertion {insertion:.3f} ns (limit {INSERTION_LIMIT_NS}), skew {skew:.3f} ns (limit {SKEW_LIMIT_NS})")
            print(f"        earliest {earliest['arrival_ns']:.3f} ns at {earliest['pin']}")
            print(f"        latest   {latest['arrival_ns']:.3f} ns at {latest['pin']}")
            if macros:
                low = min(row["arrival_ns"] for row in macros)
                high = max(row["arrival_ns"] for row in macros)
                print(f"        macro clock pins {low:.3f} to {high:.3f} ns")
    if misses:
        print(f"clock latency check FAILED in {misses} domain, mode and corner cases")
        return 1
    print("clock latency check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
