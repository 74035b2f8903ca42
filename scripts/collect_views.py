#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# collect_views.py    hand-off views of one revision, with manifest
# ----------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
STANDALONE = [(r"^\s*source\s", "sources another file"),
              (r"(?<![\w.])/(?:[\w.-]+/)+", "names a file path"),
              (r"at_mean_arrival|mean_clock_arrival", "calls sign-off's budget procedures")]


def views_of(level, products, gds, top):
    """Every view of a level as (view path, kind, source)."""
    views = [(f"{level}/{level}.gds", "GDS", gds),
             (f"{level}/{level}.lef", "LEF", f"{products}/{level}.lef"),
             (f"{level}/{level}.v", "netlist", f"{products}/{level}.v")]
    for corner in CORNERS:
        views.append((f"{level}/{level}_{corner}.lib", f"Liberty {corner}", f"{products}/{level}_{corner}.lib"))
        views.append((f"{level}/{level}_{corner}.spef", f"SPEF {corner}", f"{products}/{level}_{corner}.spef"))
    if top:
        for mode in MODES:
            views.append((f"{level}/{level}_{mode}.sdc", f"SDC {mode}", f"{products}/{level}_{mode}.sdc"))
    for mode in MODES:
        for corner in CORNERS:
            name = f"timing/{level}_{mode}_{corner}.rpt"
            views.append((f"{level}/{name}", f"timing {mode} {corner}", f"{products}/{name}"))
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def earlier(manifest):
    """View path to sha256 of an earlier manifest, if there is one."""
    found = {}
    if manifest and os.path.isfile(manifest):
        with open(manifest) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) >= 3 and not line.startswith("#"):
                    found[fields[2]] = fields[0]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=PRODUCTS,GDS,DATABASE; the top adds ,top")
    parser.add_argument("--reuse", help="views folder of another revision whose equal files are linked")
    args = parser.parse_args()

    levels = []
    for item in args.level:
        name, rest = item.split("=", 1)
        fields = rest.split(",")
        levels.append((name, fields[0], fields[1], fields[2], len(fields) > 3 and fields[3] == "top"))

    # Every input and view must be present before anything is copied
    views = []
    inputs = []
    missing = []
    for name, products, gds, database, top in levels:
        inputs.append((name, database))
        if not os.path.isfile(database):
            missing.append(f"{name} database: {database}")
        for view, kind, source in views_of(name, products, gds, top):
            views.append((view, kind, source))
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                missing.append(f"{name} {kind}: {source}")
    if missing:
        print(f"views: revision {args.revision} misses {len(missing)} of its files:")
        for line in missing:
            print(f"views: no {line}")
        return 1

    # The SDC views must read on a machine without the project or its tools
    faults = []
    for view, kind, source in views:
        if kind.startswith("SDC"):
            with open(source) as text:
                for number, line in enumerate(text, 1):
                    for pattern, reason in STANDALONE:
                        if re.search(pattern, line):
                            faults.append(f"{view} ({source}) {reason}, line {number}: {line.strip()}")
    if faults:
        for line in faults:
            print(f"views: {line}")
        return 1

    reused = earlier(os.path.join(args.reuse, "manifest.txt")) if args.reuse else {}
    staging = args.out + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    linked = 0
    for view, kind, source in views:
        target = os.path.join(staging, view)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        digest = sha256(source)
        if reused.get(view) == digest and sha256(os.path.join(args.reuse, view)) == digest:
            os.link(os.path.join(args.reuse, view), target)
            linked += 1
        else:
            shutil.copyfile(source, target)
            if sha256(target) != digest:
                print(f"views: {target} differs from {source} after copying")
                return 1
        rows.append((digest, os.path.getsize(target), view, source))

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    with open(os.path.join(staging, "manifest.txt"), "w") as manifest:
        manifest.write(f"# salina_sar hand-off views, revision {args.revision}\n")
        manifest.write(f"# written by make views (scripts/collect_views.py) at commit {commit or 'unknown'}, {written}\n")
        for name, database in inputs:
            manifest.write(f"# {name} database {database} sha256 {sha256(database)}\n")
        manifest.write("# sha256 bytes view source\n")
        for row in rows:
            manifest.write("%s %d %s %s\n" % row)
    with open(os.path.join(staging, "SHA256SUMS"), "w") as sums:
        for digest, _, view, _ in rows:
            sums.write(f"{digest}  {view}\n")

    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    total = sum(row[1] for row in rows)
    print(f"views: revision {args.revision}, {len(rows)} files, {total / 1e6:.1f} MB in {args.out}"
          + (f", {linked} linked from {args.reuse}" if linked else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
