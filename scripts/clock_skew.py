#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_skew.py    core skew and insertion delay of clk
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("salina_sar", "sar_ingress", "sar_egress")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# One corner in its own session
# ----------------------------------------------------------------------------

def measure(args, corner, spef):
    env = dict(os.environ)
    env.update(SKEW_CORNER=corner, SKEW_CLOCK=args.clock, SKEW_MAX_FANOUT=str(args.max_fanout))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if args.levels:
        # All three levels' netlists joined in one OpenSTA session
        env.update(SKEW_NETLISTS=" ".join(args.levels[level][0] for level in LEVELS),
                   SKEW_TOP_SPEF=args.levels["salina_sar"][1], SKEW_INGRESS_SPEF=args.levels["sar_ingress"][1],
                   SKEW_EGRESS_SPEF=args.levels["sar_egress"][1], SKEW_WORK=args.work)
        tool = "sta"
        command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   os.path.join(HERE, "clock_skew_levels.tcl")]
    else:
        env.update(SKEW_ODB=os.path.abspath(args.database), SKEW_SPEF=spef or "", SKEW_WIRE_RC=args.wire_rc or "")
        tool = "openroad"
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                   os.path.join(HERE, "clock_skew.tcl")]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % tool)
    if args.log:
        with open("%s.%s.log" % (args.log, corner), "w") as log:
            log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    trees = [line for line in lines if line.startswith("TREE ")]
    if result.returncode == 0 and len(trees) == 1:
        match = re.match(r"TREE buffers (\d+) gates (\d+) levels (\d+) fanout (\d+)$", trees[0])
        if not match:
            raise CheckError("unparsed line: %s" % trees[0])
        buffers, gates, levels, fanout = (int(value) for value in match.groups())
        if buffers == 0:
            raise CheckError("no clock tree on %s: %d gates and no buffer below the port" % (args.clock, gates))
        if fanout > args.max_fanout:
            raise CheckError("no clock tree on %s: one net drives %d sinks (at most %d after the tree)"
                             % (args.clock, fanout, args.max_fanout))
    if result.returncode != 0 or not any(line.startswith("SINKS ") for line in lines):
        output = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        errors = [line for line in output if "Error" in line or "ERROR" in line]
        raise CheckError("%s failed at the %s corner: %s" % (tool, corner, " | ".join((errors or output)[-3:])))

    sinks = {}
    tree = None
    count = None
    parasitics = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SINK":
            if len(fields) != 4:
                raise CheckError("unparsed line: %s" % line)
            if fields[3] == "none":
                raise CheckError("no arrival at %s at the %s corner" % (fields[1], corner))
            sinks[fields[1]] = (fields[2] == "1", float(fields[3]))
        elif fields[0] == "TREE":
            match = re.match(r"TREE buffers (\d+) gates (\d+) levels (\d+) fanout (\d+)$", line)
            if not match:
                raise CheckError("unparsed line: %s" % line)
            tree = tuple(int(value) for value in match.groups())
        elif fields[0] == "SINKS":
            count = int(fields[1])
        elif fields[0] == "PARASITICS":
            parasitics = " ".join(fields[1:])
    if tree is None or count is None or count != len(sinks):
        raise CheckError("incomplete report at the %s corner" % corner)
    if count == 0:
        raise CheckError("no register or SRAM clock pin on %s" % args.clock)
    return tree, sinks, parasitics


# ----------------------------------------------------------------------------
# Skew by corner
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="core skew and insertion delay after clock tree synthesis")
    parser.add_argument("database", nargs="?", help="database after clock tree synthesis (.odb)")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=NETLIST,SPEF",
                        help="netlist and extracted parasitics of each of the three levels, timed together")
    parser.add_argument("--work", default=".", help="folder for the joined parasitics of --level")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--target", type=float, default=80.0, help="largest core skew in ps")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--spef-slow", help="extracted parasitics for the slow corner")
    parser.add_argument("--spef-fast", help="extracted parasitics for the fast corner")
    parser.add_argument("--wire-rc", help="Tcl file sourced after the platform's wire RC")
    parser.add_argument("--max-fanout", type=int, default=64,
                        help="most sinks on one clock net of a built tree")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--log", help="prefix of the tool logs")
    args = parser.parse_args()

    results = []
    args.levels = {}
    try:
        for item in args.level:
            level, _, files = item.partition("=")
            netlist, _, spef = files.partition(",")
            if level not in LEVELS:
                raise CheckError("unknown level %s" % level)
            args.levels[level] = (netlist, spef)
        if args.levels:
            missing = []
            for level in LEVELS:
                netlist, spef = args.levels.get(level, ("", ""))
                if not netlist or not os.path.isfile(netlist):
                    missing.append("no netlist of %s (%s)" % (level, netlist))
                if not spef or not os.path.isfile(spef):
                    missing.append("no SPEF of %s (%s)" % (level, spef))
            if missing:
                raise CheckError("; ".join(missing))
        elif not args.database or not os.path.isfile(args.database):
            raise CheckError("no file %s" % args.database)
        for corner in args.corners:
            spef = getattr(args, "spef_" + corner)
            if spef and not os.path.isfile(spef):
                raise CheckError("no file %s" % spef)
            tree, sinks, parasitics = measure(args, corner, spef)
            results.append((corner, tree, sinks, parasitics))
    except CheckError as error:
        print("clock_skew: FAIL, %s" % error)
        return 1

    # Figures by corner
    print("Late rise arrival at each sink, from the clock port")
    print("%-6s %7s %7s %9s %9s %9s %9s %9s" % ("Corner", "Sinks", "SRAMs", "Buffers",
                                                 "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)"))
    worst = None
    for corner, tree, sinks, parasitics in results:
        arrivals = sorted((arrival, name) for name, (macro, arrival) in sinks.items())
        macros = sum(1 for macro, arrival in sinks.values() if macro)
        early, late = arrivals[0], arrivals[-1]
        mean = sum(arrival for arrival, name in arrivals) / len(arrivals)
        skew = late[0] - early[0]
        print("%-6s %7d %7d %9d %9.1f %9.1f %9.1f %9.1f" % (corner, len(sinks), macros, tree[0],
                                                         early[0], mean, late[0], skew))
        print("       earliest %s, latest %s, parasitics from %s" % (early[1], late[1], parasitics))
        if worst is None or skew > worst[1]:
            worst = (corner, skew)

    corner, skew = worst
    insertion = max(max(arrival for macro, arrival in sinks.values()) for c, t, sinks, p in results)
    verdict = "PASS" if skew <= args.target else "FAIL"
    print("clock_skew: %s, core skew %.1f ps at the %s corner (target %.0f ps), insertion delay up to %.1f ps"
          % (verdict, skew, corner, args.target, insertion))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
