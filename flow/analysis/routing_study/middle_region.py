#!/usr/bin/env python3
"""RUDY demand of a rectangle of tiles, and its congested windows, from the per-tile CSVs of congestion.py."""

import argparse
import csv
from collections import defaultdict

SUPPLY = 84

parser = argparse.ArgumentParser()
parser.add_argument("csvs", nargs="+", metavar="SEED=CSV")
parser.add_argument("--columns", default="16:79")
parser.add_argument("--rows", default="32:79")
args = parser.parse_args()
left, right = map(int, args.columns.split(":"))
top, bottom = map(int, args.rows.split(":"))

print(f"| Seed | H demand in X{left}-{right} Y{top}-{bottom} | V demand | Windows at or above 0.8 | At or above 1.0 |")
print("|---|---|---|---|---|")
for item in args.csvs:
    seed, _, path = item.partition("=")
    horizontal = vertical = tiles = 0
    windows = defaultdict(lambda: [0.0, 0.0])
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x, y = int(row["x"]), int(row["y"])
            if left <= x <= right and top <= y <= bottom:
                horizontal += float(row["demand_h"])
                vertical += float(row["demand_v"])
                tiles += 1
                window = windows[x // 4, y // 4]
                window[0] += float(row["demand_h"])
                window[1] += float(row["demand_v"])
    hot = [max(w) / (SUPPLY * 16) for w in windows.values()]
    print(f"| {seed} | {horizontal / tiles / SUPPLY:.3f} | {vertical / tiles / SUPPLY:.3f} | "
          f"{sum(r >= 0.8 for r in hot)} | {sum(r >= 1.0 for r in hot)} |")
