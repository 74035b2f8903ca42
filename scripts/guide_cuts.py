#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# guide_cuts.py    global route wires across vertical cuts, by layer
# ----------------------------------------------------------------------------
"""Counts the route guides of each layer that cross vertical cuts of a
level, split at a height into the band below the macro row and the band
beside or over it. A guide that spans a cut is one wire there. Fails on a
guide file that it cannot parse or that holds no guide."""

import argparse
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("--cuts", default="100,200,300,400,500,600,700,800")
    parser.add_argument("--split", type=float, default=24.5, help="height (um) of the band below the row")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    cuts = [float(value) for value in args.cuts.split(",")]

    counts = defaultdict(int)
    layers = set()
    guides = 0
    with open(args.guides) as handle:
        net = None
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                continue
            if fields == [")"]:
                net = None
                continue
            if len(fields) == 1:
                net = fields[0]
                continue
            if len(fields) != 5 or net is None:
                sys.exit(f"guide_cuts: FAIL, cannot parse line {number}: {line.strip()}")
            x0, y0, x1, y1 = (int(value) / args.dbu for value in fields[:4])
            layer = fields[4]
            guides += 1
            # A guide only one tile long in x is a via or a vertical wire
            if x1 - x0 <= (y1 - y0) * 1.01:
                continue
            band = "low" if (y0 + y1) / 2 < args.split else "high"
            layers.add(layer)
            for cut in cuts:
                if x0 < cut < x1:
                    counts[(cut, layer, band)] += 1
    if not guides:
        sys.exit("guide_cuts: FAIL, no guide read")

    order = sorted(layers, key=lambda name: int(name.lstrip("M")))
    head = "".join(f"{layer + ' low':>9}{layer + ' high':>9}" for layer in order)
    print(f"guide_cuts: {guides} guides; wires across each cut, below and above y = {args.split} um")
    print(f"{'cut (um)':>9}{head}")
    for cut in cuts:
        row = "".join(f"{counts[(cut, layer, 'low')]:>9}{counts[(cut, layer, 'high')]:>9}" for layer in order)
        print(f"{cut:>9.0f}{row}")


if __name__ == "__main__":
    main()
