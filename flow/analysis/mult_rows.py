#!/usr/bin/env python3
"""Multipliers of each channel in each multiplier row, from placements of several seeds."""

import argparse
import json
import re
import sys
from collections import Counter

BEL = re.compile(r"X(\d+)/Y(\d+)/")
CHANNEL = re.compile(r"channel\[(\d)\]\.(?:path\.)?([a-z_]+)")
ROW_SITES = 52
CHANNELS = 4


def multipliers(path):
    """(cell name, x, y) of every MULT18X18D, from a routed JSON or a placement_dump.py file."""
    found = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"mult_rows: {error}")
    if text.lstrip().startswith("{"):
        try:
            module = json.loads(text)["modules"]["top"]
        except (ValueError, KeyError) as error:
            sys.exit(f"mult_rows: {path} is not a nextpnr JSON with module top ({error})")
        for name, cell in module["cells"].items():
            if cell["type"] != "MULT18X18D":
                continue
            match = BEL.match(cell["attributes"].get("NEXTPNR_BEL", ""))
            if not match:
                sys.exit(f"mult_rows: {name} in {path} is not placed")
            found.append((name, int(match.group(1)), int(match.group(2))))
    else:
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split()
            if len(fields) != 5 or not all(field.lstrip("-").isdigit() for field in fields[2:]):
                sys.exit(f"mult_rows: {path} line {number} is not 'cell type x y z'")
            if fields[1] == "MULT18X18D":
                if int(fields[2]) < 0:
                    sys.exit(f"mult_rows: {fields[0]} in {path} is not placed")
                found.append((fields[0], int(fields[2]), int(fields[3])))
    if not found:
        sys.exit(f"mult_rows: no MULT18X18D in {path}")
    return found


def owner(name):
    match = CHANNEL.match(name)
    return (int(match.group(1)), match.group(2)) if match else (None, name.split(".")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placements", nargs="+", metavar="SEED=FILE")
    parser.add_argument("--row", type=int, default=58, help="the row looked at unit by unit")
    parser.add_argument("--height", type=int, default=95, help="device rows, for the upper half")
    args = parser.parse_args()

    summary = []
    for item in args.placements:
        seed, _, path = item.rpartition("=")
        cells = multipliers(path)
        rows = sorted({y for _, _, y in cells})
        by_row = Counter()
        units = Counter()
        for name, x, y in cells:
            channel, unit = owner(name)
            by_row[(channel, y)] += 1
            if y == args.row:
                units[(channel, unit)] += 1
        full = {y: sum(count for (_, row), count in by_row.items() if row == y) for y in rows}
        summary.append((seed or path, rows, by_row, full))

        print(f"Seed {seed or path}: {len(cells)} multipliers")
        print("| Row | " + " | ".join(f"Channel {c}" for c in range(CHANNELS)) + " | Other | Used of sites |")
        print("|---|" + "---|" * (CHANNELS + 2))
        for y in rows:
            other = sum(count for (channel, row), count in by_row.items() if row == y and channel is None)
            print(f"| R{y} | " + " | ".join(str(by_row[(c, y)]) for c in range(CHANNELS)) +
                  f" | {other} | {full[y]} of {ROW_SITES} |")
        print(f"Units in R{args.row}: " + ", ".join(
            f"{'channel ' + str(c) if c is not None else 'top'} {unit} {n}"
            for (c, unit), n in sorted(units.items(), key=lambda item: (str(item[0][0]), item[0][1]))))
        print()

    # One line per seed, as in the run record
    upper_rows = " and ".join(f"R{y}" for y in summary[0][1] if y < args.height // 2)
    print(f"| Seed | R{args.row} multipliers of channels 0 to 3 | {upper_rows} (upper half) of channels 0 to 3 "
          f"| R{args.row} sites used |")
    print("|---|---|---|---|")
    for seed, rows, by_row, full in summary:
        row = " / ".join(str(by_row[(c, args.row)]) for c in range(CHANNELS))
        upper = " / ".join(str(sum(by_row[(c, y)] for y in rows if y < args.height // 2)) for c in range(CHANNELS))
        print(f"| {seed} | {row} | {upper} | {full.get(args.row, 0)} of {ROW_SITES} |")


if __name__ == "__main__":
    main()
