#!/usr/bin/env python3
"""Synthesis register names in a copy of a layout netlist"""

import argparse
import re
import sys

TAGGED = re.compile(r"\\(\S+?)(\$_[A-Z0-9_]+_) ")
INSTANCE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_]*)(\s*\()")


def tags(synthesized):
    """Map each register's RTL name to its name in the synthesized netlist."""
    names = {}
    with open(synthesized) as handle:
        for match in TAGGED.finditer(handle.read()):
            names[match.group(1)] = match.group(1) + match.group(2)
    return names


def restore(lines, names):
    restored = 0
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            name = match.group(2).rstrip(" ").lstrip("\\")
            if name in names:
                line = match.group(1) + "\\" + names[name] + " " + match.group(3).lstrip() + line[match.end():]
                restored += 1
        yield line, restored


def main():
    parser = argparse.ArgumentParser(description="Give the registers of a layout netlist their synthesis names again, "
                                                 "so that the equivalence check can follow the synthesis stages.")
    parser.add_argument("synthesized")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    names = tags(args.synthesized)
    if not names:
        print("register_tags: FAIL: no tagged register in %s" % args.synthesized)
        return 1
    restored = 0
    with open(args.netlist) as source, open(args.output, "w") as target:
        for line, restored in restore(source, names):
            target.write(line)
    print("register_tags: %d of %d registers renamed in %s" % (restored, len(names), args.output))
    if restored == 0:
        print("register_tags: FAIL: no register of the synthesized netlist found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
