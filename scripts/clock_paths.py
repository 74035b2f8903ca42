#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_paths.py    clock latency split by tree stage
# ----------------------------------------------------------------------------

import argparse
import os
import statistics
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KINDS = ("delay", "tree", "repeater", "gate", "subtree", "feed", "pad", "sram", "leaf wire")


def tcl_list(text):
    items = []
    i = 0
    while i < len(text):
        while i < len(text) and text[i].isspace():
            i += 1
        if i >= len(text):
            break
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            items.append(text[i + 1:j - 1])
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            items.append(text[i:j])
        i = j
    return items


# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

def read_sinks(path):
    sinks = []
    for line in open(path):
        name, macro, arrival, x, y, cells = tcl_list(line)
        sink = dict(name=name, macro=macro == "1", arrival=float(arrival), x=float(x), y=float(y),
                    delay={}, cells={}, wire={}, gate=None, gate_input=None)
        previous = 0.0
        gated = False
        path = [tcl_list(cell) for cell in tcl_list(cells)]
        for index, (kind, time, wire, fanout, cell) in enumerate(path):
            if kind == "port":
                continue
            if kind == "gate":
                gated = True
                sink["gate"] = cell
                sink["gate_input"] = previous
            elif kind == "tree" and gated:
                kind = "subtree"
            sink["delay"][kind] = sink["delay"].get(kind, 0.0) + float(time) - previous
            sink["cells"][kind] = sink["cells"].get(kind, 0) + 1
            # wire from the cell before this one
            sink["wire"][kind] = sink["wire"].get(kind, 0.0) + float(path[index - 1][2])
            previous = float(time)
        sink["delay"]["leaf wire"] = sink["arrival"] - previous
        sink["wire"]["leaf wire"] = float(path[-1][2])
        sinks.append(sink)
    return sinks


def table(title, sinks):
    if not sinks:
        print("%s: none" % title)
        return
    arrivals = [sink["arrival"] for sink in sinks]
    print("%s: %d sinks, %.1f to %.1f ps, mean %.1f ps" % (title, len(sinks), min(arrivals), max(arrivals),
                                                          statistics.mean(arrivals)))
    print("  %-10s %9s %7s %9s" % ("stage", "ps", "cells", "wire um"))
    for kind in KINDS:
        delay = statistics.mean(sink["delay"].get(kind, 0.0) for sink in sinks)
        cells = statistics.mean(sink["cells"].get(kind, 0) for sink in sinks)
        wire = statistics.mean(sink["wire"].get(kind, 0.0) for sink in sinks)
        if delay or cells:
            print("  %-10s %9.1f %7.2f %9.1f" % (kind, delay, cells, wire))


def main():
    parser = argparse.ArgumentParser(description="clock latency of each sink split by tree stage")
    parser.add_argument("database", help="database with a clock tree (.odb)")
    parser.add_argument("--out", required=True, help="file for the sink paths")
    parser.add_argument("--reuse", action="store_true", help="read an existing --out file")
    args = parser.parse_args()

    if not args.reuse:
        env = dict(os.environ, PATHS_ODB=os.path.abspath(args.database), PATHS_OUT=args.out)
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", os.path.join(HERE, "clock_paths.tcl")],
                                env=env, capture_output=True, text=True)
        if result.returncode != 0:
            print("clock_paths: FAIL, openroad: %s" % (result.stdout + result.stderr).strip().splitlines()[-1])
            return 1
    sinks = sorted(read_sinks(args.out), key=lambda sink: sink["arrival"])
    if not sinks:
        print("clock_paths: FAIL, no sink in %s" % args.out)
        return 1

    share = max(1, len(sinks) // 100)
    table("all", sinks)
    table("latest 1%", sinks[-share:])
    table("earliest 1%", sinks[:share])
    table("gated registers", [sink for sink in sinks if sink["gate"] and not sink["macro"]])
    table("ungated registers", [sink for sink in sinks if not sink["gate"] and not sink["macro"]])
    table("SRAMs", [sink for sink in sinks if sink["macro"]])

    # Gates by how far their clock leads their registers
    gates = {}
    for sink in sinks:
        if sink["gate"]:
            gates.setdefault(sink["gate"], []).append(sink)
    leads = sorted((statistics.mean(s["arrival"] for s in group) - group[0]["gate_input"], name, len(group))
                   for name, group in gates.items())
    if leads:
        print("gates: %d, lead of the gate's clock over its registers' mean" % len(leads))
        for fraction in (0.0, 0.5, 0.9, 0.99, 1.0):
            lead, name, count = leads[min(len(leads) - 1, int(fraction * len(leads)))]
            print("  %4.0f%%  %7.1f ps  %4d sinks  %s" % (100 * fraction, lead, count, name))

    arrivals = [sink["arrival"] for sink in sinks]
    print("quantiles: " + "  ".join("%g%% %.1f" % (100 * q, arrivals[min(len(arrivals) - 1, int(q * len(arrivals)))])
                                    for q in (0, 0.01, 0.5, 0.99, 0.999, 1)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
