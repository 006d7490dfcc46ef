#!/usr/bin/env python3
"""RUDY demand of each unit's nets inside the 4 x 4 windows whose horizontal demand is at or above the supply."""

import argparse
import pickle
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from congestion import SUPPLY, steiner  # noqa: E402

from net_spread import unit_of  # noqa: E402


def placement(path):
    position = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            position[fields[0]] = (int(fields[2]), int(fields[3]))
    return position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", help="pickle written by net_spread.py --cache")
    parser.add_argument("placements", nargs="+", metavar="SEED=FILE")
    parser.add_argument("--window", type=int, default=4)
    parser.add_argument("--units", type=int, default=20)
    args = parser.parse_args()

    with open(args.nets, "rb") as handle:
        nets = pickle.load(handle)

    step = args.window
    results = []
    for item in args.placements:
        seed, _, path = item.partition("=")
        position = placement(path)
        width = 1 + max(x for x, _ in position.values())
        height = 1 + max(y for _, y in position.values())
        demand = [[0.0] * width for _ in range(height)]
        boxes = []
        for name, source, users in nets:
            tiles = {position[source]} | {position[cell] for cell in users}
            if len(tiles) < 2:
                continue
            xs = [x for x, _ in tiles]
            ys = [y for _, y in tiles]
            box_width = max(xs) - min(xs) + 1
            box_height = max(ys) - min(ys) + 1
            density = steiner(len(users) + 1) * (box_width - 1) / (box_width * box_height)
            if density == 0:
                continue
            boxes.append((min(xs), max(xs), min(ys), max(ys), density, unit_of(source), name))
            for y in range(min(ys), max(ys) + 1):
                row = demand[y]
                for x in range(min(xs), max(xs) + 1):
                    row[x] += density

        hot = {}
        for y0 in range(0, height, step):
            for x0 in range(0, width, step):
                tiles = [(x, y) for y in range(y0, min(y0 + step, height)) for x in range(x0, min(x0 + step, width))]
                total = sum(demand[y][x] for x, y in tiles)
                if total >= SUPPLY["H"] * len(tiles):
                    hot[(x0, y0)] = total - SUPPLY["H"] * len(tiles)
        hot_tile = {(x, y) for (x0, y0) in hot for y in range(y0, y0 + step) for x in range(x0, x0 + step)}

        by_unit = Counter()
        by_net = Counter()
        span = Counter()
        for x0, x1, y0, y1, density, unit, name in boxes:
            inside = sum(1 for y in range(y0, y1 + 1) for x in range(x0, x1 + 1) if (x, y) in hot_tile) \
                if y0 <= max(y for _, y in hot_tile) and y1 >= min(y for _, y in hot_tile) else 0
            if inside:
                by_unit[unit] += density * inside
                by_net[name] += density * inside
                span[unit, "long" if x1 - x0 >= 40 else "short"] += density * inside
        rows = Counter(y0 for _, y0 in hot)
        results.append((seed, hot, rows, by_unit, by_net, span, sum(hot.values())))

    print("| Seed | Windows at or above 1.0 | Demand above supply in them (tile-lengths) | Rows of the windows |")
    print("|---|---|---|---|")
    for seed, hot, rows, by_unit, by_net, span, excess in results:
        print(f"| {seed} | {len(hot)} | {excess:,.0f} | " + ", ".join(f"Y{y} {n}" for y, n in sorted(rows.items())) + " |")

    print()
    units = sorted({u for r in results for u in r[3]}, key=lambda u: -max(r[3][u] for r in results))
    print("Horizontal demand inside those windows by unit of the net's driver (tile-lengths)")
    print("| Unit | " + " | ".join(f"Seed {r[0]}" for r in results) + " |")
    print("|---|" + "---|" * len(results))
    for unit in units[: args.units]:
        print(f"| {unit} | " + " | ".join(f"{r[3][unit]:,.0f}" for r in results) + " |")
    print(f"| all | " + " | ".join(f"{sum(r[3].values()):,.0f}" for r in results) + " |")
    print(f"| of it from nets 40 or more columns wide | " +
          " | ".join(f"{sum(v for (u, k), v in r[5].items() if k == 'long'):,.0f}" for r in results) + " |")

    for seed, hot, rows, by_unit, by_net, span, excess in results:
        print()
        print(f"Seed {seed}: nets with the most demand in its hot windows")
        for name, value in by_net.most_common(12):
            print(f"  {value:7.1f}  {name[:150]}")


if __name__ == "__main__":
    main()
