#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_spef.py    join the levels' parasitics at the partition pins
# ----------------------------------------------------------------------------

# OpenSTA keeps one parasitic network per net and takes the one of the net's
# highest level, so a partition's wire from its pin to its own cells is lost
# once the top's SPEF annotates the net above it. Each net that crosses a
# partition pin is therefore written into the top's SPEF as one network, the
# partition's side hung from the pin's node, and left out of the partition's
# own SPEF, which the timing session then reads with -path.

import argparse
import os
import re
import sys


class SpefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = []
        self.nets = {}
        self.order = []
        self.names = {}
        self.read()
        self.capacitance = self.unit("*C_UNIT")
        self.resistance = self.unit("*R_UNIT")

    def unit(self, key):
        for line in self.header:
            fields = line.split()
            if fields and fields[0] == key:
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise SpefError("%s: unparsed line: %s" % (self.path, line))
                return float(fields[1]) * UNITS[fields[2].upper()]
        raise SpefError("%s: no %s" % (self.path, key))

    def expand(self, token):
        if not self.names or "*" not in token:
            return token
        head, colon, tail = token.partition(":")
        if head.startswith("*") and head[1:].isdigit():
            head = self.names.get(head, head)
        if tail.startswith("*") and tail[1:].isdigit():
            tail = self.names.get(tail, tail)
        return head + colon + tail

    def read(self):
        section = "header"
        net = None
        with open(self.path) as spef:
            for line in spef:
                text = line.strip()
                if section == "header":
                    if text == "*NAME_MAP":
                        section = "names"
                        continue
                    if text == "*PORTS":
                        section = "ports"
                        continue
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.header.append(line.rstrip("\n"))
                        continue
                if section == "names":
                    if text.startswith("*PORTS"):
                        section = "ports"
                        continue
                    if text.startswith("*D_NET"):
                        section = "nets"
                    elif text:
                        key, value = text.split(None, 1)
                        self.names[key] = value
                        continue
                    else:
                        continue
                if section == "ports":
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        if text:
                            fields = text.split()
                            fields[0] = self.expand(fields[0])
                            self.ports.append(" ".join(fields))
                        continue
                fields = text.split()
                if not fields:
                    continue
                if fields[0] == "*D_NET":
                    name = self.expand(fields[1])
                    net = {"name": name, "conn": [], "cap": [], "res": []}
                    self.nets[name] = net
                    self.order.append(name)
                    part = None
                elif fields[0] == "*CONN":
                    part = "conn"
                elif fields[0] == "*CAP":
                    part = "cap"
                elif fields[0] == "*RES":
                    part = "res"
                elif fields[0] == "*END":
                    net = None
                elif net is None:
                    raise SpefError("%s: line outside a net: %s" % (self.path, text))
                elif part == "conn":
                    fields[1] = self.expand(fields[1])
                    net["conn"].append(fields)
                elif part in ("cap", "res"):
                    nodes = [self.expand(token) for token in fields[1:-1]]
                    net[part].append((nodes, fields[-1]))
                else:
                    raise SpefError("%s: unparsed line: %s" % (self.path, text))


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Joining
# ----------------------------------------------------------------------------

def write_net(output, name, conn, caps, resistors):
    total = sum(float(value) for nodes, value in caps)
    output.write("*D_NET %s %g\n*CONN\n" % (name, total))
    for fields in conn:
        output.write(" ".join(fields) + "\n")
    output.write("*CAP\n")
    for index, (nodes, value) in enumerate(caps, 1):
        output.write("%d %s %s\n" % (index, " ".join(nodes), value))
    output.write("*RES\n")
    for index, (nodes, value) in enumerate(resistors, 1):
        output.write("%d %s %s\n" % (index, " ".join(nodes), value))
    output.write("*END\n\n")


def write_spef(path, source, skipped, extra=()):
    with open(path, "w") as output:
        output.write("\n".join(source.header) + "\n")
        if source.ports:
            output.write("*PORTS\n" + "\n".join(source.ports) + "\n\n")
        for name in source.order:
            if name in skipped:
                continue
            net = source.nets[name]
            write_net(output, name, net["conn"], net["cap"], net["res"])
        for net in extra:
            write_net(output, *net)


def scaled(value, scale):
    return value if scale == 1.0 else "%g" % (float(value) * scale)


def port_nets(spef):
    # Partition port name to the net that carries it
    found = {}
    for name in spef.order:
        ports = [fields[1] for fields in spef.nets[name]["conn"] if fields[0] == "*P"]
        for port in ports:
            found[unescape(port)] = (name, port, len(ports))
    return found


def join(top, levels):
    carriers = {path: port_nets(spef) for path, spef in levels.items()}
    joined = []
    used = {path: set() for path in levels}
    shared = 0

    for name in top.order:
        net = top.nets[name]
        pins = []
        for fields in net["conn"]:
            if fields[0] != "*I":
                continue
            instance, _, pin = fields[1].rpartition(":")
            path = unescape(instance)
            if path in levels:
                pins.append((fields[1], path, unescape(pin)))
        if not pins:
            continue

        # Top side, each partition pin turned into a junction node
        junctions = {}
        conn = [fields for fields in net["conn"] if fields[1] not in {pin[0] for pin in pins}]
        for number, (node, path, pin) in enumerate(pins):
            junctions[node] = "%s:%d" % (name, 900000 + number * 100000)
        caps = [([junctions.get(node, node) for node in nodes], value) for nodes, value in net["cap"]]
        resistors = [([junctions.get(node, node) for node in nodes], value) for nodes, value in net["res"]]

        # Partition side, hung from the junction
        for number, (node, path, pin) in enumerate(pins):
            carrier = carriers[path].get(pin)
            if carrier is None:
                continue
            inner, port, count = carrier
            if count > 1:
                shared += 1
                continue
            used[path].add(inner)
            base = 900000 + number * 100000 + 1
            prefix = path + "/"

            def rename(token, inner=inner, port=port, base=base, prefix=prefix, junction=junctions[node]):
                if token == port:
                    return junction
                head, colon, tail = token.rpartition(":")
                if colon and head == inner and tail.isdigit():
                    return "%s:%d" % (name, base + int(tail))
                return prefix + token

            # The partition's values in the top's units
            source = levels[path]
            scale_c = source.capacitance / top.capacitance
            scale_r = source.resistance / top.resistance
            piece = source.nets[inner]
            for fields in piece["conn"]:
                if fields[0] == "*I":
                    conn.append([fields[0], prefix + fields[1]] + fields[2:])
            caps += [([rename(token) for token in nodes], scaled(value, scale_c)) for nodes, value in piece["cap"]]
            resistors += [([rename(token) for token in nodes], scaled(value, scale_r)) for nodes, value in piece["res"]]
        joined.append((name, conn, caps, resistors))
    return joined, used, shared


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="join the top's and the partitions' SPEF at the partition pins")
    parser.add_argument("--top", help="the top's SPEF")
    parser.add_argument("--level", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="a partition's instance path and SPEF")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        levels = {}
        for item in args.level:
            path, _, spef = item.partition("=")
            if not os.path.isfile(spef):
                raise SpefError("no file %s" % spef)
            levels[path] = Spef(spef)
        os.makedirs(args.out, exist_ok=True)
        if args.top:
            if not os.path.isfile(args.top):
                raise SpefError("no file %s" % args.top)
            top = Spef(args.top)
            joined, used, shared = join(top, levels)
            skipped = {name for name, conn, caps, resistors in joined}
            write_spef(os.path.join(args.out, "top.spef"), top, skipped, joined)
            print("flat_spef: top %d nets, %d joined across partition pins, %d partition nets shared by two pins left apart"
                  % (len(top.order), len(joined), shared))
        else:
            used = {path: set() for path in levels}
        for path, spef in levels.items():
            write_spef(os.path.join(args.out, "%s.spef" % path), spef, used[path])
            print("flat_spef: %s %d nets, %d hung from the top's nets" % (path, len(spef.order), len(used[path])))
    except (SpefError, OSError) as error:
        print("flat_spef: FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
