#!/usr/bin/env python3
# Pin order of a layout against the pin order file

import argparse
import os
import re
import subprocess
import sys
import tempfile

PIN_ITEMS = re.compile(r"^(PASS|FAIL)\s+(pins on \w+ edge|pin order \w+|pin count)\s+(.*)$")


def check(def_file):
    """Run the floorplan check on the DEF and judge only its pin items."""
    print("check_pin_order: reading %s" % def_file)
    environment = dict(os.environ, CHECK_DEF=def_file)
    result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/check_floorplan.tcl"],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    items = [PIN_ITEMS.match(line.strip()) for line in result.stdout.splitlines()]
    items = [item for item in items if item]
    for item in items:
        print("%-5s %-22s %s" % item.groups())
    sides = {item.group(2) for item in items}
    ok = bool(items) and all(item.group(1) == "PASS" for item in items)
    if not {"pin order south", "pin order west", "pin count"} <= sides:
        print("check_pin_order: the floorplan check gave no verdict on the pin order")
        print("\n".join(result.stdout.splitlines()[-10:]))
        ok = False
    print("check_pin_order: %s" % ("PASS" if ok else "FAIL"))
    return ok


def swap_south_pins(source, target):
    """Copy a DEF with the places of post_data[0] and post_data[1] exchanged."""
    text = open(source).read()
    places = []
    for name in ("post_data[0]", "post_data[1]"):
        match = re.search(r"- " + re.escape(name) + r" \+ NET .*?(?:PLACED|FIXED) \( (-?\d+ -?\d+) \)", text, re.S)
        if not match:
            raise ValueError("%s has no placed pin %s" % (source, name))
        places.append(match)
    first, second = places
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Pin sides and order of a DEF against the pin order file.")
    parser.add_argument("def_file")
    parser.add_argument("--self-test", action="store_true",
                        help="also check a copy with two south pins exchanged, which must fail")
    args = parser.parse_args()
    try:
        ok = check(args.def_file)
        if args.self_test:
            with tempfile.TemporaryDirectory() as folder:
                bad = os.path.join(folder, "swapped.def")
                swap_south_pins(args.def_file, bad)
                print("check_pin_order: self-test with post_data[0] and post_data[1] exchanged")
                caught = not check(bad)
                print("check_pin_order: self-test %s" % ("PASS" if caught else "FAIL"))
                ok = ok and caught
    except (OSError, ValueError) as error:
        print("check_pin_order: FAIL: %s" % error)
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
