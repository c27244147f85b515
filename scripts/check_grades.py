#!/usr/bin/env python3
"""Speed grade files against the 850 MHz ones"""

import argparse
import json
import math
import os
import re
import shutil
import sys
import tempfile

PAIRS = [
    ("signoff/tmu.limits.toml", "signoff/tmu_1ghz.limits.toml"),
    ("design.json", "design_1ghz.json"),
    ("signoff/tmu.toml", "signoff/tmu_1ghz.toml"),
    ("signoff/tmu_scan_eco.toml", "signoff/tmu_scan_eco_1ghz.toml"),
    ("signoff/tmu39.limits.toml", "signoff/tmu39_1ghz.limits.toml"),
    ("signoff/tmu39.toml", "signoff/tmu39_1ghz.toml"),
    ("constraints/func.sdc", "constraints/func_1ghz.sdc"),
    ("constraints/bist.sdc", "constraints/bist_1ghz.sdc"),
]

# Lines that may differ, by file kind, as (850 MHz line, 1 GHz line) patterns
ALLOWED = {
    ".toml": [(r'^period_ns = 1\.176$', r'^period_ns = 1\.0$'),
              (r'^include = "signoff/tmu\.limits\.toml"$', r'^include = "signoff/tmu_1ghz\.limits\.toml"$'),
              (r'^include = "signoff/tmu39\.limits\.toml"$', r'^include = "signoff/tmu39_1ghz\.limits\.toml"$'),
              (r'^design = "design\.json"$', r'^design = "design_1ghz\.json"$'),
              (r'^sdc = \["constraints/func\.sdc"\]$', r'^sdc = \["constraints/func_1ghz\.sdc"\]$'),
              (r'^sdc = \["constraints/bist\.sdc"\]$', r'^sdc = \["constraints/bist_1ghz\.sdc"\]$'),
              (r'^max = 24\.5$', r'^max = 28\.9$'),
              (r'^max = 24\.32$', r'^max = 28\.60$')],
    ".sdc": [(r'^set clock_period 1176$', r'^set clock_period 1000$')],
}

# Full-load macro power in the limits, which scales with the clock, rounded up to 0.01 mW
MACRO_POWER = re.compile(r'^(fakeram7_64x256|fakeregfile_32x46|fakeregfile_64x64) = ([0-9.]+)$')
CLOCK_RATIO = 1000.0 / 850.0


def scaled_macro_power(old, new):
    """True when the 1 GHz line gives the same macro's figure scaled with the clock."""
    first = MACRO_POWER.match(old)
    second = MACRO_POWER.match(new)
    if not first or not second or first.group(1) != second.group(1):
        return False
    expected = math.ceil(round(float(first.group(2)) * CLOCK_RATIO * 100, 6)) / 100
    return abs(float(second.group(2)) - expected) < 1e-9


def meaningful_lines(path):
    """The lines of a file without comments and blank lines."""
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                lines.append(line)
    return lines


def compare_text(base, grade):
    kind = os.path.splitext(base)[1]
    first = meaningful_lines(base)
    second = meaningful_lines(grade)
    if len(first) != len(second):
        return ["%d lines against %d" % (len(first), len(second))]
    faults = []
    for number, (old, new) in enumerate(zip(first, second), 1):
        if base.endswith(".limits.toml") and MACRO_POWER.match(old):
            if not scaled_macro_power(old, new):
                faults.append("line %d: '%s' against '%s', which is not the figure times 1000/850" % (number, old, new))
            continue
        if old == new:
            continue
        if any(re.match(left, old) and re.match(right, new) for left, right in ALLOWED.get(kind, [])):
            continue
        faults.append("line %d: '%s' against '%s'" % (number, old, new))
    return faults


def compare_design(base, grade):
    with open(base) as handle:
        first = json.load(handle)
    with open(grade) as handle:
        second = json.load(handle)
    faults = []
    if [clock["period_ns"] for clock in second["clocks"]] != [1.0]:
        faults.append("the 1 GHz design's clock period is not 1.0 ns")
    if second["flow"]["sdc"] != ["constraints/func_1ghz.sdc"]:
        faults.append("the 1 GHz design's flow constraints are not func_1ghz.sdc")
    for design in (first, second):
        design["clocks"] = None
        design["flow"]["sdc"] = None
    for key in sorted(set(first) | set(second)):
        if first.get(key) != second.get(key):
            faults.append("key %s differs" % key)
    return faults


def check(root):
    faults = []
    for base, grade in PAIRS:
        base_path = os.path.join(root, base)
        grade_path = os.path.join(root, grade)
        print("check_grades: %s against %s" % (grade, base))
        found = compare_design(base_path, grade_path) if base.endswith(".json") else compare_text(base_path, grade_path)
        faults += ["%s: %s" % (grade, fault) for fault in found]
    for fault in faults:
        print("MISS: %s" % fault)
    print("check_grades: %s" % ("FAIL" if faults else "PASS"))
    return not faults


def self_test(root):
    """Each damaged copy of the 1 GHz files must fail, and the copy itself must pass."""
    damages = [
        ("signoff/tmu_1ghz.limits.toml", lambda text: text.replace("ir_drop_pct = 3", "ir_drop_pct = 4")),
        ("signoff/tmu_1ghz.limits.toml", lambda text: text.replace("period_ns = 10.0", "period_ns = 9.0")),
        ("signoff/tmu_1ghz.limits.toml", lambda text: text.replace("fakeram7_64x256 = 4.71", "fakeram7_64x256 = 4.0")),
        ("signoff/tmu_1ghz.limits.toml", lambda text: text.replace("fakeregfile_64x64 = 2.36", "fakeregfile_64x64 = 2.4")),
        ("signoff/tmu_1ghz.toml", lambda text: text.replace("max = 28.9", "max = 29.9")),
        ("design_1ghz.json", lambda text: text.replace('"rtl/tmu_regs.sv",\n', "")),
        ("constraints/func_1ghz.sdc", lambda text: text.replace("set_false_path -setup -to", "set_false_path -to")),
        ("signoff/tmu_1ghz.toml", lambda text: text.replace('name = "fakeram7_64x256"', 'name = "fakeram7_64x512"')),
        ("signoff/tmu39_1ghz.limits.toml", lambda text: text.replace("input_ns = [0.0, 0.65]", "input_ns = [0.0, 0.55]")),
        ("signoff/tmu39_1ghz.toml", lambda text: text.replace("max = 28.60", "max = 29.60")),
        ("signoff/tmu39_1ghz.toml", lambda text: text.replace('committed = "release/1.6.1/tmu.lef"', 'committed = "release/1.3/tmu.lef"')),
    ]
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for base, grade in PAIRS:
            for path in (base, grade):
                os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
                shutil.copy(os.path.join(root, path), os.path.join(folder, path))
        print("check_grades: self-test, undamaged copy")
        if not check(folder):
            passed = False
        for path, damage in damages:
            with open(os.path.join(root, path)) as handle:
                original = handle.read()
            changed = damage(original)
            if changed == original:
                print("check_grades: self-test damage of %s changed nothing" % path)
                passed = False
                continue
            with open(os.path.join(folder, path), "w") as handle:
                handle.write(changed)
            print("check_grades: self-test, damaged %s" % path)
            if check(folder):
                print("check_grades: self-test damage of %s was not caught" % path)
                passed = False
            with open(os.path.join(folder, path), "w") as handle:
                handle.write(original)
    print("check_grades: self-test %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Hold the 1 GHz grade's files to the 850 MHz ones.")
    parser.add_argument("--root", default=".")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return 0 if self_test(args.root) else 1
        return 0 if check(args.root) else 1
    except (OSError, KeyError, ValueError, TypeError) as error:
        print("check_grades: FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
