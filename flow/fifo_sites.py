#!/usr/bin/env python3
"""Sites of the input FIFOs' block RAMs in a placed netlist, against their fifo regions."""

import argparse
import csv
import json
import re
import sys

FIFOS = [(f"channel[{n}].path.video_in.fifo.", f"channel{n}_fifo") for n in range(4)]
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="nextpnr JSON written after placement or routing")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--output", help="write the table here as well")
    args = parser.parse_args()

    boxes = {}
    with open(args.regions) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "fifo":
                boxes.setdefault(row["region"], []).append(
                    tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1")))
    if sorted(boxes) != sorted(region for _, region in FIFOS):
        sys.exit(f"fifo_sites: {args.regions} must have a fifo region for each of the four channels")

    with open(args.placed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"fifo_sites: expected one module in {args.placed}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    lines, inside, total = [], 0, 0
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] != "DP16KD":
            continue
        region = next((region for prefix, region in FIFOS if name.startswith(prefix)), None)
        if region is None:
            continue
        total += 1
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if not match:
            sys.exit(f"fifo_sites: {name} has no placed site ({bel!r})")
        x, y = int(match.group(1)), int(match.group(2))
        ok = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes[region])
        inside += ok
        lines.append(f"{name:60s} {bel:16s} {'in ' + region if ok else 'OUTSIDE ' + region}")
    if total == 0:
        sys.exit(f"fifo_sites: no input FIFO block RAM in {args.placed}")
    per_channel = [sum(name.startswith(prefix) for name in cells if cells[name]["type"] == "DP16KD")
                   for prefix, _ in FIFOS]
    if len(set(per_channel)) != 1:
        sys.exit(f"fifo_sites: the channels' FIFOs have {'/'.join(map(str, per_channel))} block RAMs, "
                 "where every channel must have as many")
    lines.append(f"FIFO block RAMs in their regions: {inside} of {total}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0 if inside == total else 1


if __name__ == "__main__":
    sys.exit(main())
