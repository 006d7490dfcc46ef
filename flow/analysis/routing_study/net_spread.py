#!/usr/bin/env python3
"""Half-perimeter wirelength of every net by unit and by tile-row band, for several placements of one packed netlist."""

import argparse
import json
import pickle
import sys
from collections import Counter, defaultdict


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("channel[") and len(parts) > 2 and parts[1] == "path":
        return f"{parts[0]}.{parts[2]}"
    if parts[0].startswith("channel[") and len(parts) > 1:
        return f"{parts[0]}.{parts[1].split('_')[0]}"
    return parts[0].split("_")[0] if parts[0] else name


def netlist(packed):
    with open(packed) as handle:
        module = json.load(handle)["modules"]["top"]
    driver, sinks = {}, defaultdict(list)
    types = {}
    for name, cell in module["cells"].items():
        types[name] = cell["type"]
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if isinstance(bit, int):
                    if direction == "output":
                        driver[bit] = name
                    else:
                        sinks[bit].append(name)
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    nets = []
    for bit, users in sinks.items():
        source = driver.get(bit)
        if source is None or types[source] in ("DCCA", "DCSC"):
            continue
        nets.append((names.get(bit, str(bit)), source, users))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed")
    parser.add_argument("placements", nargs="+", metavar="SEED=FILE")
    parser.add_argument("--cache", help="pickle of the parsed netlist")
    parser.add_argument("--long", type=int, default=40, help="half perimeter of a long net, in tiles")
    parser.add_argument("--band", type=int, default=8)
    parser.add_argument("--units", type=int, default=25)
    args = parser.parse_args()

    try:
        with open(args.cache, "rb") as handle:
            nets = pickle.load(handle)
    except (TypeError, OSError):
        nets = netlist(args.packed)
        if args.cache:
            with open(args.cache, "wb") as handle:
                pickle.dump(nets, handle)

    seeds = []
    for item in args.placements:
        seed, _, path = item.partition("=")
        position = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                position[fields[0]] = (int(fields[2]), int(fields[3]))
        per_unit = Counter()
        long_unit = Counter()
        band_h = Counter()
        total = 0
        long_nets = []
        for name, source, users in nets:
            tiles = {position[source]} | {position[cell] for cell in users}
            xs = [x for x, _ in tiles]
            ys = [y for _, y in tiles]
            width, height = max(xs) - min(xs), max(ys) - min(ys)
            length = width + height
            unit = unit_of(source)
            per_unit[unit] += length
            total += length
            if length >= args.long:
                long_unit[unit] += 1
                long_nets.append((length, name, len(users), min(xs), max(xs), min(ys), max(ys)))
            # horizontal span shared over the rows the box covers
            if width:
                for y in range(min(ys), max(ys) + 1):
                    band_h[y // args.band] += width / (height + 1)
        seeds.append((seed, total, per_unit, long_unit, band_h, long_nets))

    print("| Seed | Half-perimeter total | Nets at or above %d tiles |" % args.long)
    print("|---|---|---|")
    for seed, total, per_unit, long_unit, band_h, long_nets in seeds:
        print(f"| {seed} | {total:,} | {len(long_nets):,} |")

    print()
    units = sorted({u for s in seeds for u in s[2]}, key=lambda u: -max(s[2][u] for s in seeds))
    spread = sorted(units, key=lambda u: -(max(s[2][u] for s in seeds) - min(s[2][u] for s in seeds)))
    print("Units with the widest change of half-perimeter between seeds (long nets in parentheses)")
    print("| Unit | " + " | ".join(f"Seed {s[0]}" for s in seeds) + " |")
    print("|---|" + "---|" * len(seeds))
    for unit in spread[: args.units]:
        print(f"| {unit} | " + " | ".join(f"{s[2][unit]:,} ({s[3][unit]})" for s in seeds) + " |")

    print()
    print(f"Horizontal span per band of {args.band} tile rows (tile-lengths)")
    print("| Rows | " + " | ".join(f"Seed {s[0]}" for s in seeds) + " |")
    print("|---|" + "---|" * len(seeds))
    for band in sorted({b for s in seeds for b in s[4]}):
        print(f"| Y{band * args.band} to Y{band * args.band + args.band - 1} | " +
              " | ".join(f"{s[4][band]:,.0f}" for s in seeds) + " |")

    for seed, total, per_unit, long_unit, band_h, long_nets in seeds:
        print()
        print(f"Seed {seed}: longest nets")
        for length, name, sinks, x0, x1, y0, y1 in sorted(long_nets, reverse=True)[:15]:
            print(f"  {length:4d}  {sinks:5d} sinks  X{x0}-{x1} Y{y0}-{y1}  {name[:140]}")


if __name__ == "__main__":
    main()
