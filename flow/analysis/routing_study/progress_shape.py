#!/usr/bin/env python3
"""Iterations, rips and router time at which each seed's queue of arcs falls below set levels."""

import re
import sys

STATUS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")
LEVELS = [250000, 200000, 150000, 100000, 50000, 20000, 10000, 5000, 1000, 0]


START = re.compile(r"^Info: Routing (\d+) arcs\.")


def status_lines(path):
    with open(path, errors="replace") as handle:
        text = handle.read().splitlines()
    start = next((float(m.group(1)) for m in map(START.match, text) if m), None)
    lines = [tuple(float(v) for v in m.groups()) for m in map(STATUS.match, text) if m]
    # the queue before the first status line
    return [(0.0, 0.0, 0.0, 0.0, 0.0, start, 0.0, 0.0)] + lines


def main():
    runs = {}
    for item in sys.argv[1:]:
        seed, _, path = item.partition("=")
        runs[seed] = status_lines(path)

    print("Iteration (thousands) at which arcs left first fall to or below each level")
    print("| Arcs left | " + " | ".join(f"Seed {s}" for s in runs) + " |")
    print("|---|" + "---|" * len(runs))
    for level in LEVELS:
        cells = []
        for lines in runs.values():
            hit = next((l for l in lines if l[5] <= level), None)
            cells.append(f"{hit[0] / 1000:.0f}k ({hit[7]:.0f} s)" if hit else "-")
        print(f"| {level:,} | " + " | ".join(cells) + " |")

    print()
    print("Arcs routed with a ripup, and without, at the levels")
    print("| Arcs left | " + " | ".join(f"Seed {s}" for s in runs) + " |")
    print("|---|" + "---|" * len(runs))
    for level in LEVELS:
        cells = []
        for lines in runs.values():
            hit = next((l for l in lines if l[5] <= level), None)
            cells.append(f"{hit[1]:.0f} / {hit[2]:.0f}" if hit else "-")
        print(f"| {level:,} | " + " | ".join(cells) + " |")

    print()
    print("Per band of 100,000 iterations: share of routed arcs that needed a ripup, fall of the queue, seconds per 1,000")
    print("| Iterations | " + " | ".join(f"Seed {s}" for s in runs) + " |")
    print("|---|" + "---|" * len(runs))
    top = max(l[-1][0] for l in runs.values())
    for start in range(0, int(top) + 1, 100000):
        cells = []
        for lines in runs.values():
            band = [l for l in lines if start < l[0] <= start + 100000]
            if not band:
                cells.append("-")
                continue
            before = next((l for l in reversed(lines) if l[0] <= start), None)
            queue0 = before[5]
            rips = sum(l[3] for l in band)
            plain = sum(l[4] for l in band)
            seconds = sum(l[6] for l in band)
            cells.append(f"{100 * rips / (rips + plain):.0f}%, {queue0 - band[-1][5]:+,.0f}, "
                         f"{1000 * seconds / (rips + plain):.1f}")
        print(f"| {start // 1000}k to {(start + 100000) // 1000}k | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
