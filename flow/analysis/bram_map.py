#!/usr/bin/env python3
"""Block RAM map of a placed design: every memory, its sites and their floorplan regions."""

# Reads the JSON that nextpnr writes after placement or routing. A memory is a group of
# DP16KD cells whose names differ only in yosys's trailing .<row>.<column>. Each site is
# given the block RAM or FIFO region of flow/regions.csv that holds it, and the table
# ends with the sites used in every region and row of the device (the sites each region
# has are in the table of make -C flow floorplan-check).

import argparse
import collections
import csv
import json
import re
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/EBR\d$")
BITS = re.compile(r"(\.\d+)+$")
ROWS = (22, 46, 70, 82)


def unit_of(memory):
    parts = memory.split(".")
    if parts[0].startswith("channel[") and len(parts) > 2 and parts[1] == "path":
        return ".".join(parts[:3])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    args = parser.parse_args()

    boxes = []
    with open(args.regions) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] in ("ram", "fifo"):
                boxes.append((row["region"], tuple(int(row[k]) for k in ("x0", "y0", "x1", "y1"))))
    if not boxes:
        sys.exit(f"bram_map: no ram or fifo region in {args.regions}")

    with open(args.placed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"bram_map: expected one module in {args.placed}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    def region_of(x, y):
        for region, (x0, y0, x1, y1) in boxes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return region
        return "none"

    memories = collections.defaultdict(list)
    used = collections.Counter()
    for name in sorted(cells):
        if cells[name]["type"] != "DP16KD":
            continue
        bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
        found = BEL.match(bel)
        if not found:
            sys.exit(f"bram_map: {name} has no block RAM site ({bel!r})")
        x, y = int(found.group(1)), int(found.group(2))
        if y not in ROWS:
            sys.exit(f"bram_map: {name} at {bel} is not on a block RAM row")
        memories[BITS.sub("", name)].append((y, x, region_of(x, y)))
        used[(region_of(x, y), y)] += 1
    if not memories:
        sys.exit(f"bram_map: no DP16KD in {args.placed}")

    rows = []
    for memory in sorted(memories):
        sites = sorted(memories[memory])
        by_row = collections.defaultdict(list)
        for y, x, _ in sites:
            by_row[y].append(f"X{x}")
        where = "; ".join(f"Y{y}: {', '.join(xs)}" for y, xs in sorted(by_row.items()))
        regions = ", ".join(sorted({r for _, _, r in sites}))
        rows.append((unit_of(memory), memory, len(sites), where, regions))

    total = sum(len(v) for v in memories.values())

    lines = [f"{'Unit':32s} {'Memory':60s} {'DP16KD':>6s}  Sites  Regions"]
    for unit, memory, count, where, regions in rows:
        lines.append(f"{unit:32s} {memory:60s} {count:6d}  {where}  {regions}")
    lines.append("")
    lines.append("DP16KD by region and row")
    for (region, y), count in sorted(used.items(), key=lambda item: (item[0][1], item[0][0])):
        lines.append(f"  Y{y:<3d} {region:16s} {count:3d}")
    lines.append(f"DP16KD placed: {total}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)

    if args.rst:
        out = [".. list-table::", "   :header-rows: 1", "", "   * - Unit", "     - Memory", "     - DP16KD",
               "     - Sites", "     - Regions"]
        for unit, memory, count, where, regions in rows:
            out += [f"   * - ``{unit}``", f"     - ``{memory[len(unit) + 1:] or memory}``", f"     - {count}",
                    f"     - {where}", f"     - {regions}"]
        out += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Row", "     - Region", "     - DP16KD"]
        for (region, y), count in sorted(used.items(), key=lambda item: (item[0][1], item[0][0])):
            out += [f"   * - Y{y}", f"     - {region}", f"     - {count}"]
        with open(args.rst, "w") as handle:
            handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
