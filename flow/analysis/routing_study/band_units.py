#!/usr/bin/env python3
"""Horizontal RUDY demand of each unit's nets in a band of tile rows, for several placements."""

import argparse
import pickle
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from congestion import SUPPLY, steiner  # noqa: E402

from hot_units import placement  # noqa: E402
from net_spread import unit_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("placements", nargs="+", metavar="SEED=FILE")
    parser.add_argument("--rows", default="56:63")
    parser.add_argument("--columns", default="0:126")
    parser.add_argument("--units", type=int, default=16)
    args = parser.parse_args()
    first, last = map(int, args.rows.split(":"))
    left, right = map(int, args.columns.split(":"))

    with open(args.nets, "rb") as handle:
        nets = pickle.load(handle)

    results = []
    for item in args.placements:
        seed, _, path = item.partition("=")
        position = placement(path)
        width = 1 + max(x for x, _ in position.values())
        by_unit = Counter()
        crossing = Counter()
        for name, source, users in nets:
            tiles = {position[source]} | {position[cell] for cell in users}
            xs = [x for x, _ in tiles]
            ys = [y for _, y in tiles]
            overlap = min(max(ys), last) - max(min(ys), first) + 1
            across = min(max(xs), right) - max(min(xs), left) + 1
            if overlap <= 0 or across <= 0 or max(xs) == min(xs):
                continue
            box_width = max(xs) - min(xs) + 1
            box_height = max(ys) - min(ys) + 1
            density = steiner(len(users) + 1) * (box_width - 1) / (box_width * box_height)
            share = density * across * overlap
            unit = unit_of(source)
            by_unit[unit] += share
            # demand of nets that only pass through the band, with no pin in it
            if not any(first <= y <= last and left <= x <= right for x, y in tiles):
                crossing[unit] += share
        supply = SUPPLY["H"] * (min(right, width - 1) - left + 1) * (last - first + 1)
        results.append((seed, by_unit, crossing, supply))

    print(f"Horizontal demand in tile rows {first} to {last}, columns {left} to {right}, over the supply there")
    print("| Unit | " + " | ".join(f"Seed {r[0]}" for r in results) + " |")
    print("|---|" + "---|" * len(results))
    units = sorted({u for r in results for u in r[1]}, key=lambda u: -sum(r[1][u] for r in results))
    for unit in units[: args.units]:
        print(f"| {unit} | " + " | ".join(f"{r[1][unit] / r[3]:.3f}" for r in results) + " |")
    print("| all | " + " | ".join(f"{sum(r[1].values()) / r[3]:.3f}" for r in results) + " |")
    print("| of it from nets with no pin in the band | " +
          " | ".join(f"{sum(r[2].values()) / r[3]:.3f}" for r in results) + " |")


if __name__ == "__main__":
    main()
