#!/usr/bin/env python3
"""Where router1 rips up wires as its iterations go, from a log written with --debug-router."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from place_png import write_png  # noqa: E402

ARC = re.compile(r"^(?:Info: )?Routing arc \d+ on net (.+) \(\d+ arcs total\):")
RIPUP_WIRE = re.compile(r"^\s+ripup wire X(\d+)/Y(\d+)/(\S+)")
STATUS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")
MULT_ROWS = (10, 34, 58)
RAM_ROWS = (22, 46, 70, 82)


def unit_of(net):
    """Channel and unit of a net from its name, the way yosys names nets after cells."""
    name = net.lstrip("$")
    match = re.match(r"channel\[(\d)\]\.(?:path\.)?([a-z_]+)", name)
    if match:
        return f"channel[{match.group(1)}].{match.group(2)}"
    return re.split(r"[.\[$]", name)[0] or net


def read(path, phase):
    """Per phase of `phase` iterations: status lines, routes by unit, ripped wires by tile and by wire."""
    phases = defaultdict(lambda: {"routes": Counter(), "nets": Counter(), "tiles": Counter(), "wires": Counter(),
                                  "ripping": Counter(), "status": None})
    iteration = 0
    net = None
    routes = 0
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        sys.exit(f"ripup_map: {error}")
    with handle:
        for line in handle:
            match = ARC.match(line)
            if match:
                net = match.group(1)
                routes += 1
                phases[iteration // phase]["routes"][unit_of(net)] += 1
                phases[iteration // phase]["nets"][net] += 1
                continue
            match = RIPUP_WIRE.match(line)
            if match:
                x, y, wire = int(match.group(1)), int(match.group(2)), match.group(3)
                current = phases[iteration // phase]
                current["tiles"][(x, y)] += 1
                current["wires"][f"X{x}/Y{y}/{wire}"] += 1
                current["ripping"][(unit_of(net), x // 4 * 4, y // 4 * 4)] += 1
                continue
            match = STATUS.match(line)
            if match:
                iteration = int(match.group(1))
                phases[(iteration - 1) // phase]["status"] = (iteration, int(match.group(6)), float(match.group(8)))
    if not routes:
        sys.exit(f"ripup_map: no 'Routing arc' lines in {path}; was it run with --debug-router?")
    return dict(sorted(phases.items()))


def band(y):
    """Name of the multiplier or block RAM row next to a tile row, or the band of eight it lies in."""
    for row in MULT_ROWS:
        if abs(y - row) <= 2:
            return f"R{row} (mult)"
    for row in RAM_ROWS:
        if abs(y - row) <= 2:
            return f"R{row} (RAM)"
    return f"Y{y // 8 * 8}-{y // 8 * 8 + 7}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--phase", type=int, default=100000, help="iterations per phase")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--png", help="picture of the ripped wires per tile over the last phases")
    parser.add_argument("--png-phases", type=int, default=2, help="last phases drawn")
    parser.add_argument("--width", type=int, default=126)
    parser.add_argument("--height", type=int, default=95)
    args = parser.parse_args()

    phases = read(args.log, args.phase)
    print(f"Log: {args.log}")
    print()
    print("| Iterations | Arcs left at the end | Router time (s) | Routes | Ripped wires | "
          "Rows with most rips | Units whose routes rip most |")
    print("|---|---|---|---|---|---|---|")
    for index, phase in phases.items():
        ripped = sum(phase["tiles"].values())
        share = ripped or 1
        rows = Counter()
        for (x, y), count in phase["tiles"].items():
            rows[band(y)] += count
        units = Counter()
        for (unit, _, _), count in phase["ripping"].items():
            units[unit] += count
        status = phase["status"]
        left, seconds = (f"{status[1]}", f"{status[2]:.0f}") if status else ("-", "-")
        print(f"| {index * args.phase:,} to {(index + 1) * args.phase:,} | {left} | {seconds} "
              f"| {sum(phase['routes'].values())} | {ripped} | "
              + ", ".join(f"{row} {100 * n / share:.0f}%" for row, n in rows.most_common(3)) + " | "
              + ", ".join(f"{unit} {100 * n / share:.0f}%" for unit, n in units.most_common(3)) + " |")

    # Wires and tiles ripped in every one of the last phases
    last = list(phases.values())[-args.png_phases:]
    print()
    print(f"Nets routed most often over the last {len(last)} phases")
    nets = Counter()
    for phase in last:
        nets.update(phase["nets"])
    routed = sum(nets.values())
    for net, count in nets.most_common(args.top * 2):
        print(f"  {count:6d}  {100 * count / routed:4.1f}%  {net}")
    print()
    print(f"Wires ripped most often over the last {len(last)} phases")
    wires = Counter()
    for phase in last:
        wires.update(phase["wires"])
    for wire, count in wires.most_common(args.top * 2):
        print(f"  {count:6d}  {wire}")
    windows = Counter()
    for phase in last:
        for (x, y), count in phase["tiles"].items():
            windows[(x // 4 * 4, y // 4 * 4)] += count
    total = sum(windows.values())
    print()
    print(f"4 x 4 tile windows with most rips over the last {len(last)} phases ({total} rips)")
    for (x, y), count in windows.most_common(args.top * 2):
        units = Counter()
        for phase in last:
            for (unit, column, row), n in phase["ripping"].items():
                if (column, row) == (x, y):
                    units[unit] += n
        print(f"  {count:6d}  {100 * count / total:4.1f}%  X{x} Y{y}  {band(y)}  routed nets of "
              + ", ".join(f"{unit} {n}" for unit, n in units.most_common(3)))

    if args.png:
        scale = 3
        tiles = Counter()
        for phase in last:
            tiles.update(phase["tiles"])
        if not tiles:
            sys.exit("ripup_map: no ripped wires to draw")
        peak = max(tiles.values())
        pixels = []
        for y in range(args.height):
            row = []
            for x in range(args.width):
                level = min(1.0, (tiles.get((x, y), 0) / peak) ** 0.5)
                if level == 0 and y in MULT_ROWS:
                    colour = (200, 220, 255)
                elif level == 0 and y in RAM_ROWS:
                    colour = (215, 240, 215)
                else:
                    colour = (255, int(255 * (1 - level)), int(255 * (1 - level) ** 2))
                    if level > 0.5:
                        colour = (int(255 * (1.5 - level)), 0, 0)
                row.extend([colour] * scale)
            pixels.extend([row] * scale)
        write_png(args.png, args.width * scale, args.height * scale, pixels)
        print(f"\nPicture of {sum(tiles.values())} rips, peak {peak} in one tile: {args.png}")


if __name__ == "__main__":
    main()
