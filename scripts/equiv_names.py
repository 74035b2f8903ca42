#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_names.py    strip partition prefixes from flattened RTLIL names
# ----------------------------------------------------------------------------

import re
import sys

NAME = re.compile(r"(?<![^\s{])\\\S+")
DECLARATION = re.compile(r"^\s*(wire|cell)\s.*?(\\\S+)\s*$")


def main():
    source, target, *prefixes = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    declared = set()
    for line in text.splitlines():
        match = DECLARATION.match(line)
        if match:
            declared.add(match.group(2))

    # A partition's port wire keeps its prefix where the stripped name is
    # already the top's own net, since both names are then the same net.
    renames = {}
    kept = 0
    for name in declared:
        for prefix in prefixes:
            head = "\\" + prefix + "."
            if name.startswith(head):
                stripped = "\\" + name[len(head):]
                if stripped in declared:
                    kept += 1
                else:
                    renames[name] = stripped
                break

    if len(set(renames.values())) != len(renames):
        sys.exit("equiv_names: two partition names strip to one name")

    text = NAME.sub(lambda match: renames.get(match.group(0), match.group(0)), text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"equiv_names: {len(renames)} names stripped, {kept} kept beside a top net")


if __name__ == "__main__":
    main()
