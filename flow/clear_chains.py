"""Scan chains of the counter clear ECO"""

import json
import sys
from pathlib import Path


def main():
    start, insertions, output = (Path(name) for name in sys.argv[1:4])
    chains = json.loads(start.read_text())["chains"]
    where = {flop: chain for chain in chains for flop in chain["flops"]}
    for line in insertions.read_text().splitlines():
        flop, following = line.split("\t")
        if following not in where:
            raise SystemExit(f"{following} is on no chain of {start}")
        chain = where[following]
        chain["flops"].insert(chain["flops"].index(following), flop)
        where[flop] = chain
        print(f"chain {chain['index']:2d}: {flop} ahead of {following}")

    # write the chains in the layout of the scan stage's file
    lines = ['{"chains": [']
    for position, chain in enumerate(chains):
        flops = ", ".join(f'"{flop}"' for flop in chain["flops"])
        separator = "," if position < len(chains) - 1 else ""
        lines.append(f'  {{"index": {chain["index"]}, "clock": "{chain["clock"]}", "flops": [{flops}]}}{separator}')
    lines.append("]}")
    output.write_text("\n".join(lines) + "\n")
    for chain in chains:
        print(f"chain {chain['index']:2d} {chain['clock']:8s} {len(chain['flops']):4d} flops")


if __name__ == "__main__":
    main()
