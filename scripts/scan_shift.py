#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    scan shift simulation of a level's placed netlist
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
KIT_SRAMS = ["fakeram7_256x256.v", "fakeram_256x64.v"]
OWN_SRAMS = ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram7_128x64.sv"]

LEVELS = ["salina_sar", "sar_ingress", "sar_egress"]
MARKER = 64
CLOCK_TO_OUTPUT_NS = 0.1


class CheckError(Exception):
    pass


def run(command, log):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise CheckError("%s is not installed" % command[0])
    if result.returncode != 0:
        with open(log) as handle:
            tail = [line.strip() for line in handle if line.strip()][-3:]
        raise CheckError("%s failed (%s): %s" % (os.path.basename(command[0]), log, " | ".join(tail)))
    return time.time() - started


# ----------------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------------

WRITE_TCL = """read_db {%s}
write_verilog {%s}
"""


def write_netlist(database, work):
    script = os.path.join(work, "write_netlist.tcl")
    netlist = os.path.join(work, "netlist.v")
    with open(script, "w") as handle:
        handle.write(WRITE_TCL % (os.path.abspath(database), netlist))
    seconds = run(["openroad", "-exit", "-no_init", "-no_splash", script], os.path.join(work, "write_netlist.log"))
    if not os.path.isfile(netlist):
        raise CheckError("openroad wrote no netlist")
    print("netlist: written from %s in %.0f s" % (database, seconds))
    return netlist


# ----------------------------------------------------------------------------
# Kit models: ports, and which cells hold state
# ----------------------------------------------------------------------------

def kit_cells(cell_dir):
    cells = {}
    for name in CELL_FILES:
        path = os.path.join(cell_dir, name)
        if not os.path.isfile(path):
            raise CheckError("no cell models at %s" % path)
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            module, ports, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in ports.split(",")]
            if set(order) != set(directions):
                raise CheckError("unparsed port list of %s" % module)
            state = re.search(r"\baltos_(dff|latch)", body) is not None and not module.startswith("ICG")
            cells[module] = ([(port, directions[port]) for port in order], state, path)
    return cells


# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s+(?:\\\S+|\w+)\s*\()", re.M)
EMPTY = re.compile(r"^\s*(?:TAPCELL|FILLER\w*|DECAP\w*)_ASAP7_75t_\w+\s+(?:\\\S+|\w+)\s*\(\s*\)\s*;\s*\n", re.M)


def prepare(netlist, cells, work):
    text = open(netlist).read()
    top = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(top) != 1 or top[0] not in LEVELS:
        raise CheckError("expected one flat module of %s in %s, found %s"
                         % (", ".join(LEVELS), netlist, top or "none"))

    # Physical cells carry no function
    text, physical = EMPTY.subn("", text)

    used = {}
    missing = set()

    def retype(match):
        indent, base, flavour, rest = match.groups()
        model = base + "_ASAP7_75t_R"
        if model not in cells:
            missing.add("%s_ASAP7_75t_%s" % (base, flavour))
            return match.group(0)
        used[base] = used.get(base, 0) + 1
        if cells[model][1]:
            return "%sshift_%s%s" % (indent, base, rest)
        return "%s%s%s" % (indent, model, rest)

    text = INSTANCE.sub(retype, text)
    if missing:
        raise CheckError("no kit model for %s" % ", ".join(sorted(missing)))

    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width or not re.search(r"^\s*output\s+\[%s:0\]\s+scan_out\s*;" % width.group(1), text, re.M):
        raise CheckError("no scan_in and scan_out buses of one width in %s" % netlist)
    chains = int(width.group(1)) + 1

    scan_flops = sum(count for base, count in used.items() if base.startswith("SDF"))
    if scan_flops == 0:
        raise CheckError("no scan flop in %s" % netlist)

    simulation = os.path.join(work, "shift_netlist.v")
    with open(simulation, "w") as handle:
        handle.write(text)

    # State cells get a clock-to-output delay, so that a flop behind more
    # clock buffers or a clock gate never takes its neighbour's new value in
    # the same time step. Without it, 14 of the 17 chains lost flops on a
    # netlist with a clock tree.
    wrappers = os.path.join(work, "shift_cells.v")
    with open(wrappers, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for base in sorted(used):
            model = base + "_ASAP7_75t_R"
            ports, state, path = cells[model]
            if not state:
                continue
            names = [port for port, direction in ports]
            handle.write("\nmodule shift_%s (%s);\n" % (base, ", ".join(names)))
            for port, direction in ports:
                handle.write("  %s %s;\n" % (direction, port))
            outputs = [port for port, direction in ports if direction == "output"]
            for port in outputs:
                handle.write("  wire %s_state;\n" % port)
            connections = ", ".join(".%s(%s)" % (port, port + "_state" if port in outputs else port)
                                    for port in names)
            handle.write("  %s kit_cell (%s);\n" % (model, connections))
            for port in outputs:
                handle.write("  assign #%g %s = %s_state;\n" % (CLOCK_TO_OUTPUT_NS, port, port))
            handle.write("endmodule\n")

    print("netlist: %s, %d cells in %d types, %d scan flops, %d chains, %d physical cells left out"
          % (top[0], sum(used.values()), len(used), scan_flops, chains, physical))
    return simulation, wrappers, top[0], chains, scan_flops, set(used)


# ----------------------------------------------------------------------------
# Pattern, simulation and check
# ----------------------------------------------------------------------------

def make_pattern(chains, cycles, seed):
    # Each chain gets a marker of random bits and then a constant level, so
    # that the marker shows the length and few flops toggle after it.
    bits = []
    for chain in range(chains):
        generator = random.Random(seed * 1000 + chain)
        marker = [generator.randint(0, 1) for _ in range(MARKER)]
        marker[0], marker[1] = 0, 1
        level = chain % 2
        bits.append(marker + [level] * (cycles - MARKER))
    return bits


def stitch_report(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
        lengths[int(fields[1])] = int(fields[3])
    return lengths


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the placed netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed and stitched database")
    source.add_argument("--netlist", help="netlist written from it")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and logs")
    parser.add_argument("--chains-report", help="chain lengths written by the stitch step")
    parser.add_argument("--cycles", type=int, help="shift cycles (default from the flop count)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog")
    started = time.time()
    try:
        os.makedirs(args.work, exist_ok=True)
        source = args.odb or args.netlist
        if not os.path.isfile(source):
            raise CheckError("no file %s" % source)
        expected = stitch_report(args.chains_report) if args.chains_report else {}

        netlist = write_netlist(args.odb, args.work) if args.odb else args.netlist
        cells = kit_cells(os.path.join(kit, "stdcell"))
        simulation, wrappers, level, chains, scan_flops, used = prepare(netlist, cells, args.work)

        # Kit SRAM models without their specify blocks, which Icarus rejects
        memories = []
        for name in KIT_SRAMS:
            path = os.path.join(kit, name)
            if not os.path.isfile(path):
                raise CheckError("no SRAM model at %s" % path)
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", open(path).read(), flags=re.M | re.S)
            copy = os.path.join(args.work, name)
            with open(copy, "w") as handle:
                handle.write(text)
            memories.append(copy)
        for name in OWN_SRAMS:
            path = os.path.join(ROOT, name)
            if not os.path.isfile(path):
                raise CheckError("no SRAM model at %s" % path)
            memories.append(path)

        # Long enough for the longest chain and the marker
        if args.cycles:
            cycles = args.cycles
        elif expected:
            cycles = max(expected.values()) + MARKER + 16
        else:
            cycles = int(math.ceil(1.25 * scan_flops / max(chains - 1, 1))) + MARKER + 16
        pattern = make_pattern(chains, cycles, args.seed)
        pattern_file = os.path.join(args.work, "pattern.mem")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(chains))) + "\n")
        trace_file = os.path.join(args.work, "trace.txt")
        if os.path.exists(trace_file):
            os.unlink(trace_file)

        # Build and run
        image = os.path.join(args.work, "shift.vvp")
        models = sorted({cells[base + "_ASAP7_75t_R"][2] for base in used})
        defines = ['-DSCAN_PATTERN="%s"' % pattern_file, '-DSCAN_TRACE="%s"' % trace_file]
        if level != "salina_sar":
            defines.append("-DSCAN_PARTITION=%s" % level)
        compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                           "-P", "scan_shift_tb.CHAINS=%d" % chains, "-P", "scan_shift_tb.CYCLES=%d" % cycles] + \
                          defines + [os.path.join(HERE, "scan_shift_tb.v"), wrappers, simulation] + models + memories
        seconds = run(compile_command, os.path.join(args.work, "compile.log"))
        print("icarus: compiled in %.0f s" % seconds)
        seconds = run(["vvp", "-n", image], os.path.join(args.work, "simulate.log"))
        print("icarus: %d shift cycles in %.0f s" % (cycles, seconds))

        trace = [line.strip() for line in open(trace_file)] if os.path.isfile(trace_file) else []
        if len(trace) != cycles + 1 or trace[-1] != "END":
            raise CheckError("the simulation trace is incomplete (%d of %d cycles)" % (len(trace) - 1, cycles))
        for line in trace[:-1]:
            if len(line) != chains or not set(line) <= set("01xz"):
                raise CheckError("unparsed trace line: %s" % line)
    except CheckError as error:
        print("scan_shift: FAIL, cannot run: %s" % error)
        return 1

    # ------------------------------------------------------------------------
    # Length and pattern at each scan_out
    # ------------------------------------------------------------------------

    # A chain of length L shows at cycle k what entered at cycle k - L,
    # inverted once for every flop, since each scan flop drives only QN.
    failures = []
    lengths = {}
    print("%-6s %8s %9s %10s %s" % ("Chain", "Length", "Inverted", "Mismatches", "Result"))
    for chain in range(chains):
        seen = "".join(line[chains - 1 - chain] for line in trace[:-1])
        sent = pattern[chain]
        marker = ["".join(str(bit ^ inverted) for bit in sent[:MARKER]) for inverted in (0, 1)]
        found = [shift for shift in range(1, cycles - MARKER + 1)
                 if seen[shift:shift + MARKER] == marker[shift & 1]]
        problem = None
        length = None
        mismatches = 0
        if not found:
            problem = "the marker of scan_in[%d] never reaches scan_out[%d] in %d cycles (%d of them unknown)" \
                      % (chain, chain, cycles, len(seen) - seen.count("0") - seen.count("1"))
        elif len(found) > 1:
            problem = "the marker of scan_in[%d] reaches scan_out[%d] after %s cycles" \
                      % (chain, chain, " and ".join(str(shift) for shift in found[:4]))
        else:
            length = found[0]
            wrong = [cycle for cycle in range(length, cycles)
                     if seen[cycle] != str(sent[cycle - length] ^ (length & 1))]
            mismatches = len(wrong)
            if wrong:
                problem = "scan_out[%d] differs from scan_in[%d] %d cycles earlier in %d cycles, first at %d" \
                          % (chain, chain, length, mismatches, wrong[0])
            elif chain in expected and expected[chain] != length:
                problem = "chain %d holds %d flops, the stitch report %d" % (chain, length, expected[chain])
        if length is not None:
            lengths[chain] = length
        print("%-6d %8s %9s %10d %s" % (chain, length if length is not None else "-",
                                         ("yes" if length & 1 else "no") if length is not None else "-",
                                         mismatches, "fail" if problem else "pass"))
        if problem:
            failures.append(problem)

    total = sum(lengths.values())
    for problem in failures:
        print("scan_shift: %s" % problem)
    if failures:
        print("scan_shift: FAIL, %d of %d chains fail, %d of %d scan flops shifted (%s)"
              % (len(failures), chains, total, scan_flops, source))
        return 1
    if total != scan_flops:
        print("scan_shift: FAIL, the chains shift %d of the %d scan flops in the netlist (%s)"
              % (total, scan_flops, source))
        return 1
    print("scan_shift: PASS, %d chains of %d to %d flops shift %d scan flops, every scan_out as expected "
          "(%s, %.0f s)" % (chains, min(lengths.values()), max(lengths.values()), scan_flops, source,
                           time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
