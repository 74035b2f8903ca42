#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_damage.py    SPEF copy with nets dropped or one clock net loaded
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def nets(lines):
    # Start and end line of each net
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith("*END") and start is not None:
            yield start, number + 1
            start = None


def main():
    parser = argparse.ArgumentParser(description="write a damaged copy of a SPEF")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--keep-one-in", type=int, help="keep one net in this many, drop the rest")
    parser.add_argument("--clock-scale", type=float,
                        help="scale the wire of the first buffer-driven net of clock pins by this factor")
    args = parser.parse_args()

    with open(args.spef) as source:
        lines = source.readlines()
    blocks = list(nets(lines))
    if not blocks:
        print("spef_damage: no net in %s" % args.spef)
        return 1
    keep = [True] * len(blocks)
    scaled = None

    if args.keep_one_in:
        keep = [index % args.keep_one_in == 0 for index in range(len(blocks))]
        print("spef_damage: %d of %d nets dropped" % (keep.count(False), len(blocks)))

    if args.clock_scale:
        for index, (start, end) in enumerate(blocks):
            text = "".join(lines[start:end])
            if re.search(r"^\*I \S+:CLK I", text, re.M) and re.search(r"^\*I \S+:Y O \*D (BUF|HB|CKINV|INV)", text, re.M):
                scaled = index
                break
        if scaled is None:
            print("spef_damage: no clock net driven by a buffer in %s" % args.spef)
            return 1
        start, end = blocks[scaled]
        part = None
        for number in range(start, end):
            fields = lines[number].split()
            if fields[0] in ("*CAP", "*RES", "*CONN"):
                part = fields[0]
            elif part in ("*CAP", "*RES") and len(fields) >= 3 and fields[0].isdigit():
                fields[-1] = "%g" % (float(fields[-1]) * args.clock_scale)
                lines[number] = " ".join(fields) + "\n"
        print("spef_damage: %s scaled by %g" % (lines[start].split()[1], args.clock_scale))

    with open(args.out, "w") as output:
        output.writelines(lines[:blocks[0][0]])
        for index, (start, end) in enumerate(blocks):
            if keep[index]:
                output.writelines(lines[start:end])
                output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
