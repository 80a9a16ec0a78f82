"""Aging derate check"""

import argparse
import sys
import tomllib
from pathlib import Path

# End-of-life derates: 5% variation plus 5% aging on cells, 5% on nets
REQUIRED = {
    ("cell_delay", "late"): 1.10,
    ("cell_delay", "early"): 0.95,
    ("net_delay", "late"): 1.05,
    ("net_delay", "early"): 0.95,
}
TYPES = ("cell_delay", "cell_check", "net_delay")


def modes_of(config):
    """Modes of a sign-off configuration and of the files that it includes."""
    text = tomllib.loads(config.read_text())
    included = text.get("include", [])
    modes = [(mode["name"], mode["sdc"]) for mode in text.get("mode", [])]
    for name in [included] if isinstance(included, str) else included:
        path = Path(name)
        if not path.exists():
            raise SystemExit(f"FAIL  {config} includes {name}, which is missing")
        modes += [(mode["name"], mode["sdc"]) for mode in tomllib.loads(path.read_text()).get("mode", [])]
    if not modes:
        raise SystemExit(f"FAIL  {config} names no mode")
    return modes


def parse_derates(sdc):
    """Every set_timing_derate of a written SDC, one entry for each type, edge and path kind it sets."""
    entries = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if not line.startswith("set_timing_derate"):
            continue
        words = line.split()[1:]
        flags = [word for word in words if word.startswith("-")]
        rest = [word for word in words if not word.startswith("-")]
        try:
            value = float(rest[0])
        except (IndexError, ValueError):
            raise SystemExit(f"FAIL  {sdc}:{number}: can't read the value of '{line}'")
        known = {"-early", "-late", "-rise", "-fall", "-clock", "-data"} | {f"-{kind}" for kind in TYPES}
        unknown = [flag for flag in flags if flag not in known]
        if unknown:
            raise SystemExit(f"FAIL  {sdc}:{number}: unknown option {unknown[0]} in '{line}'")
        kinds = [kind for kind in TYPES if f"-{kind}" in flags] or ["cell_delay", "net_delay"]
        sides = [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
        paths = [path for path in ("clock", "data") if f"-{path}" in flags] or ["clock", "data"]
        scope = " ".join(rest[1:]) or "design"
        for kind in kinds:
            for side in sides:
                for edge in edges:
                    for path in paths:
                        entries.append((kind, side, edge, path, scope, value))
    return entries


def check_mode(name, written):
    """Compare the derates that the timer held in one mode with the end-of-life ones."""
    if not written.exists():
        print(f"FAIL  {name}: {written} is missing")
        return False
    entries = parse_derates(written)
    print(f"{name}: {len(entries)} derate settings in {written}")
    misses = []
    for (kind, side), required in REQUIRED.items():
        found = []
        for edge in ("rise", "fall"):
            for path in ("clock", "data"):
                values = [value for k, s, e, p, scope, value in entries
                          if (k, s, e, p, scope) == (kind, side, edge, path, "design")]
                value = values[-1] if values else 1.0
                found.append(value)
                if abs(value - required) > 1e-6:
                    misses.append(f"{kind} {side} {edge} {path} is {value:.3f}, not {required:.2f}")
        print(f"  {kind:10} {side:5} {min(found):.3f} to {max(found):.3f}, required {required:.2f}")

    # Derates on single cells or nets may add to the design's but never take from it
    local = 0
    for kind, side, edge, path, scope, value in entries:
        if scope == "design" or (kind, side) not in REQUIRED:
            continue
        local += 1
        required = REQUIRED[(kind, side)]
        if (side == "late" and value < required) or (side == "early" and value > required):
            misses.append(f"{kind} {side} {value:.3f} on {scope}")
    print(f"  {local} settings on single objects")

    for miss in misses:
        print(f"FAIL  {name}: {miss}")
    if not misses:
        print(f"PASS  {name}: aging derates held")
    return not misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder of the constraints that each mode's timing session wrote")
    parser.add_argument("--config", default="signoff/gienah_efc.toml")
    parser.add_argument("--mode", action="append", default=[], help="check these modes in place of the configuration's")
    parser.add_argument("--corner", default="slow")
    arguments = parser.parse_args()

    names = arguments.mode or [name for name, _ in modes_of(Path(arguments.config))]
    print(f"modes {', '.join(names)}, constraints as read at the {arguments.corner} corner")
    results = [check_mode(name, Path(arguments.reports) / f"{name}_{arguments.corner}.sdc") for name in names]
    if all(results):
        print(f"derate check passed in {len(results)} modes")
        return 0
    print("derate check FAILED")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
