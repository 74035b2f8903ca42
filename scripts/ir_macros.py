#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_macros.py    macro supply pin drop against the partition's share
# ----------------------------------------------------------------------------

import argparse
import csv
import sys


def read_rail(path):
    pins = 0
    macros = {}
    with open(path, newline="") as source:
        rows = csv.DictReader(source)
        for row in rows:
            try:
                voltage = float(row["Voltage"])
                instance = row["Instance"]
            except (KeyError, ValueError):
                raise SystemExit("ir_macros: FAIL. unreadable line %d in %s" % (rows.line_num, path))
            pins += 1
            if instance.endswith("u_macro"):
                macros.setdefault(instance, []).append(voltage)
    return pins, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="voltage file of VDD from make ir-judge")
    parser.add_argument("--vss", required=True, help="voltage file of VSS from make ir-judge")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    arguments = parser.parse_args()

    failed = 0
    for rail, path in (("VDD", arguments.vdd), ("VSS", arguments.vss)):
        pins, macros = read_rail(path)
        if not macros:
            print("ir_macros: FAIL. no macro supply pin in %s" % path)
            failed += 1
            continue
        drops = {}
        for instance, voltages in macros.items():
            if rail == "VDD":
                drops[instance] = arguments.supply - min(voltages)
            else:
                drops[instance] = max(voltages)
        ranked = sorted(drops.items(), key=lambda item: -item[1])
        for instance, drop in ranked:
            percent = 100.0 * drop / arguments.supply
            print("%s %-40s %6.2f mV %5.2f%%" % (rail, instance, 1000.0 * drop, percent))
        instance, drop = ranked[0]
        percent = 100.0 * drop / arguments.supply
        over = [name for name, value in ranked if 100.0 * value / arguments.supply >= arguments.limit_pct]
        if over:
            print("ir_macros: FAIL. %s: %d of %d macros at or over %.2f%%, worst %s %.2f%%"
                  % (rail, len(over), len(ranked), arguments.limit_pct, instance, percent))
            failed += 1
        else:
            print("ir_macros: %s: %d macros under %.2f%%, worst %s %.2f%% (%d pins read)"
                  % (rail, len(ranked), arguments.limit_pct, instance, percent, pins))
    if failed:
        sys.exit(1)
    print("ir_macros: PASS")


if __name__ == "__main__":
    main()
