#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_tiles.py    overflow of a global routing congestion report by tile
# ----------------------------------------------------------------------------
"""Sums the overflow of the router's congestion report over tiles of the
die and prints a table, rows from north to south. Fails on a report with
no congestion entry that it can read, or on a line of an entry that it
cannot parse."""

import argparse
import re
import sys
from collections import defaultdict

BOX = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)")
OVERFLOW = re.compile(r"overflow:\s*(-?\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--tile-x", type=float, default=50.0)
    parser.add_argument("--tile-y", type=float, default=25.0)
    args = parser.parse_args()

    tiles = defaultdict(int)
    entries = 0
    box = None
    overflow = None

    def close(number):
        nonlocal entries
        if box is None and overflow is None:
            return
        if box is None or overflow is None:
            sys.exit(f"congestion_tiles: FAIL, entry before line {number} lacks its box or its overflow")
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        tiles[(int(x // args.tile_x), int(y // args.tile_y))] += overflow
        entries += 1

    with open(args.report) as report:
        number = 0
        for number, line in enumerate(report, 1):
            if line.startswith("violation type:"):
                close(number)
                box = None
                overflow = None
            elif line.strip().startswith("bbox ="):
                found = BOX.search(line)
                if not found:
                    sys.exit(f"congestion_tiles: FAIL, cannot parse line {number}: {line.strip()}")
                box = [float(v) for v in found.groups()]
            elif line.strip().startswith("comment:"):
                found = OVERFLOW.search(line)
                if not found:
                    sys.exit(f"congestion_tiles: FAIL, cannot parse line {number}: {line.strip()}")
                overflow = int(found.group(1))
            elif not line.strip().startswith("srcs:") and line.strip():
                sys.exit(f"congestion_tiles: FAIL, cannot parse line {number}: {line.strip()}")
        close(number + 1)
    if entries == 0:
        sys.exit("congestion_tiles: FAIL, no congestion entry read")
    columns = sorted({x for x, _ in tiles})
    rows = sorted({y for _, y in tiles}, reverse=True)
    print(f"{entries} entries, {sum(tiles.values())} tracks of overflow")
    print("y \\ x " + " ".join(f"{int(c * args.tile_x):>7}" for c in columns))
    for row in rows:
        cells = " ".join(f"{tiles.get((c, row), 0):>7}" for c in columns)
        print(f"{int(row * args.tile_y):>5} {cells}")


if __name__ == "__main__":
    main()
