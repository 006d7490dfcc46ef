#!/usr/bin/env python3
"""Routes beyond the first of each arc, by unit of the net and by phase, and ripped wires by tile-row band, from a --debug-router log."""

import argparse
import re
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from ripup_map import ARC, RIPUP_WIRE, STATUS, unit_of  # noqa: E402


BANDS = [(0, 15), (16, 31), (32, 51), (52, 67), (68, 79), (80, 94)]


def band(y):
    low, high = next(b for b in BANDS if b[0] <= y <= b[1])
    return f"Y{low}-{high}" + (" (R58)" if low == 52 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--phase", type=int, default=100000)
    parser.add_argument("--units", type=int, default=14)
    args = parser.parse_args()

    seen = set()
    first = Counter()
    again = Counter()
    again_phase = defaultdict(Counter)
    rips_band = defaultdict(Counter)
    rips_unit = Counter()
    rips_unit_band = Counter()
    status = {}
    iteration = 0
    net = None
    arc = re.compile(r"^Routing arc (\d+) on net (.+) \((\d+) arcs total\):")
    with open(args.log, errors="replace") as handle:
        for line in handle:
            match = arc.match(line)
            if match:
                iteration += 1
                net = match.group(2)
                key = (net, match.group(1))
                unit = unit_of(net)
                if key in seen:
                    again[unit] += 1
                    again_phase[(iteration - 1) // args.phase][unit] += 1
                else:
                    seen.add(key)
                    first[unit] += 1
                continue
            match = RIPUP_WIRE.match(line)
            if match:
                y = int(match.group(2))
                rips_band[(iteration - 1) // args.phase][band(y)] += 1
                rips_unit[unit_of(net)] += 1
                rips_unit_band[unit_of(net), band(y) == "Y52-67 (R58)"] += 1
                continue
            match = STATUS.match(line)
            if match:
                status[(int(match.group(1)) - 1) // args.phase] = (int(match.group(6)), float(match.group(8)))

    total_first = sum(first.values())
    total_again = sum(again.values())
    print(f"Routes {iteration:,}: first routes of an arc {total_first:,}, routes again {total_again:,}")
    print()
    print("| Unit of the net | Arcs | Routes again | Routes again per arc | Share of all routes again | "
          "Wires ripped by its routes | Of them in Y52-67 |")
    print("|---|---|---|---|---|---|---|")
    for unit, count in again.most_common(args.units):
        ripped = rips_unit[unit]
        inside = rips_unit_band[unit, True]
        print(f"| {unit} | {first[unit]:,} | {count:,} | {count / first[unit]:.2f} | {100 * count / total_again:.1f}% | "
              f"{ripped:,} | {100 * inside / ripped if ripped else 0:.0f}% |")

    print()
    bands = sorted({b for phase in rips_band.values() for b in phase}, key=lambda b: int(b[1:].split("-")[0]))
    print("Ripped wires per phase and tile-row band (share of the phase)")
    print("| Iterations | Arcs left | Router time (s) | Ripped wires | " + " | ".join(bands) + " |")
    print("|---|---|---|---|" + "---|" * len(bands))
    for index in sorted(rips_band):
        phase = rips_band[index]
        total = sum(phase.values()) or 1
        left, seconds = status.get(index, ("-", 0.0))
        print(f"| {index * args.phase // 1000}k to {(index + 1) * args.phase // 1000}k | {left} | {seconds:.0f} | "
              f"{total:,} | " + " | ".join(f"{100 * phase[b] / total:.0f}%" for b in bands) + " |")

    print()
    print("Routes again per phase, the units with most")
    for index in sorted(again_phase):
        phase = again_phase[index]
        total = sum(phase.values()) or 1
        print(f"  {index * args.phase // 1000}k: {total:,}  " +
              ", ".join(f"{unit} {100 * n / total:.0f}%" for unit, n in phase.most_common(5)))


if __name__ == "__main__":
    main()
