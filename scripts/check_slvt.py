#!/usr/bin/env python3
# SLVT share of cells

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_netlist import NetlistError, read_design  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def share(path, limit):
    print("check_slvt: reading %s" % path)
    design = read_design(path)
    counts = {}
    for master in design.cells.values():
        match = FLAVOUR.search(master)
        if not match or PHYSICAL.match(master):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        print("check_slvt: FAIL: no standard cells found")
        return False
    for flavour in ("R", "L", "SL", "SRAM"):
        print("cells_%s %d" % (flavour, counts.get(flavour, 0)))
    percent = 100.0 * counts.get("SL", 0) / total
    print("FIGURE logic_cells %d" % total)
    print("FIGURE slvt_pct %.2f" % percent)
    ok = percent <= limit
    if not ok:
        print("MISS: SLVT is %.2f%% of cells, over %.0f%%" % (percent, limit))
    print("check_slvt: %s" % ("PASS" if ok else "FAIL"))
    return ok


def self_test(limit):
    cases = [("a third SLVT", 33, False), ("a quarter SLVT", 25, True)]
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for name, slvt, expected in cases:
            path = os.path.join(folder, "case.v")
            with open(path, "w") as handle:
                handle.write("module case_top (a, y);\n input a;\n output y;\n")
                for index in range(100):
                    flavour = "SL" if index < slvt else "R"
                    handle.write(" INVx1_ASAP7_75t_%s u%d (.A(a), .Y(n%d));\n" % (flavour, index, index))
                handle.write("endmodule\n")
            print("check_slvt: self-test case '%s'" % name)
            if share(path, limit) != expected:
                passed = False
    print("check_slvt: self-test %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--limit", type=float, default=32.0, help="highest share in percent")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return 0 if self_test(args.limit) else 1
        if not args.netlist:
            parser.error("give a netlist or --self-test")
        return 0 if share(args.netlist, args.limit) else 1
    except (NetlistError, OSError) as error:
        print("check_slvt: FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
