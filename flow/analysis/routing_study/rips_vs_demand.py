#!/usr/bin/env python3
"""Ripped wires of a --debug-router log per 4 x 4 window, grouped by the window's RUDY demand before routing."""

import argparse
import csv
import re
from collections import Counter, defaultdict

RIPUP = re.compile(r"^\s+ripup wire X(\d+)/Y(\d+)/(\S+)")
SUPPLY = 84 * 16
CLASSES = [(1.0, "at or above 1.0"), (0.8, "0.8 to 1.0"), (0.6, "0.6 to 0.8"), (0.0, "below 0.6")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("congestion", help="per-tile CSV of congestion.py")
    args = parser.parse_args()

    demand = defaultdict(lambda: [0.0, 0.0])
    with open(args.congestion) as handle:
        for row in csv.DictReader(handle):
            window = (int(row["x"]) // 4, int(row["y"]) // 4)
            demand[window][0] += float(row["demand_h"])
            demand[window][1] += float(row["demand_v"])

    def grade(window, axis):
        ratio = demand[window][axis] / SUPPLY
        return next(label for limit, label in CLASSES if ratio >= limit)

    rips = Counter()
    with open(args.log, errors="replace") as handle:
        for line in handle:
            match = RIPUP.match(line)
            if match:
                wire = match.group(3)
                axis = 0 if wire.startswith("H") else 1 if wire.startswith("V") else None
                window = (int(match.group(1)) // 4, int(match.group(2)) // 4)
                rips[window, axis] += 1

    print("| Demand before routing (H for H wires, V for V wires) | Windows (H) | Windows (V) | "
          "H wires ripped | Per window | V wires ripped | Per window |")
    print("|---|---|---|---|---|---|---|")
    for _, label in CLASSES:
        count = {axis: sum(1 for w in demand if grade(w, axis) == label) for axis in (0, 1)}
        ripped = {axis: sum(n for (w, a), n in rips.items() if a == axis and grade(w, axis) == label) for axis in (0, 1)}
        print(f"| {label} | {count[0]} | {count[1]} | {ripped[0]:,} | {ripped[0] / max(count[0], 1):.0f} | "
              f"{ripped[1]:,} | {ripped[1] / max(count[1], 1):.0f} |")
    other = sum(n for (w, a), n in rips.items() if a is None)
    print(f"\nPin and local wires ripped (not H or V): {other:,}")


if __name__ == "__main__":
    main()
