#!/usr/bin/env python3
"""Congestion summary of a global-route report"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.8, help="bin size in um")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    # Read every violation with its direction and box
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    text = open(args.report).read()
    entries = pattern.findall(text)
    if text.count("violation type") != len(entries):
        sys.exit(f"congestion: {text.count('violation type')} violations but {len(entries)} parsed")

    # Count the excess tracks in each bin and direction
    bins = collections.Counter()
    for direction, excess, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        key = (int(x // args.bin), int(y // args.bin), direction[0])
        bins[key] += int(excess)
    print(f"congestion: {len(entries)} gcell edges over, {sum(bins.values())} tracks in all")
    for (bx, by, direction), excess in bins.most_common(args.top):
        print(f"congestion: x {bx * args.bin:6.1f} to {(bx + 1) * args.bin:6.1f}, y {by * args.bin:6.1f} to {(by + 1) * args.bin:6.1f} um, "
              f"{'horizontal' if direction == 'H' else 'vertical'}, {excess} tracks")


if __name__ == "__main__":
    main()
