#!/usr/bin/env python3
"""Resources of each unit against the estimates of the requirements."""

import argparse
import collections
import csv
import json
import sys

# LFE5U-85F resources
DEVICE = {"luts": 83640, "ffs": 83640, "rams": 208, "multipliers": 156}

# LUT4 equivalents of each mapped cell. A CCU2C holds two LUT4s, and a 16x4
# distributed RAM takes the four LUTs of two slices.
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}
RAM_CELLS = {"DP16KD", "PDPW16KD"}
MULTIPLIER_CELLS = {"MULT18X18D"}
FF_CELLS = {"TRELLIS_FF"}


def own_counts(module):
    counts = collections.Counter()
    for cell in module["cells"].values():
        kind = cell["type"]
        counts["luts"] += LUT_WEIGHT.get(kind, 0)
        counts["ffs"] += kind in FF_CELLS
        counts["rams"] += kind in RAM_CELLS
        counts["multipliers"] += kind in MULTIPLIER_CELLS
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="hierarchical yosys JSON netlist")
    parser.add_argument("units", help="unit table with the estimates (flow/units.csv)")
    parser.add_argument("--flat", help="flat netlist of the same design, whose totals are shown beside")
    parser.add_argument("--top", default="itm_top")
    parser.add_argument("--output", help="markdown file to write")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    with open(args.units, newline="") as handle:
        units = list(csv.DictReader(handle))
    if args.top not in modules:
        sys.exit(f"unit_report: top {args.top} not in {args.netlist}")

    design = {name: module for name, module in modules.items()
              if not module.get("attributes", {}).get("blackbox")}

    # Totals including submodules
    totals = {}

    def total(name):
        if name not in totals:
            counts = own_counts(design[name])
            for cell in design[name]["cells"].values():
                if cell["type"] in design:
                    counts += total(cell["type"])
            totals[name] = counts
        return totals[name]

    top_total = total(args.top)

    # Instances of each unit, by the module name before the instance path
    instances = collections.defaultdict(list)
    for name in design:
        instances[name.split("$")[0]].append(name)

    lines = ["| Unit | Instances | LUTs | Estimate | FFs | Block RAMs | Estimate | Multipliers | Estimate | Note |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    placed = collections.Counter()
    failed = False
    for unit in units:
        found = instances.get(unit["module"], [])
        count = int(unit["count"])
        measured = collections.Counter()
        for name in found:
            measured += total(name)
        placed += measured
        stubs = [name for name in found
                 if "/stubs/" in design[name].get("attributes", {}).get("src", "")]
        if not found:
            note = "not in the netlist"
            failed = True
        elif stubs:
            note = "stub"
        elif len(found) != count:
            note = f"{len(found)} instances, {count} planned"
        else:
            note = ""
        lines.append(
            f"| {unit['unit']} | {len(found)} | {measured['luts']} | {count * int(unit['luts'])} "
            f"| {measured['ffs']} | {measured['rams']} | {count * int(unit['rams'])} "
            f"| {measured['multipliers']} | {count * int(unit['multipliers'])} | {note} |")

    # Everything outside the units: clocks, resets, I/O registers, channel glue
    rest = top_total - placed
    lines.append(f"| Other logic | | {rest['luts']} | | {rest['ffs']} | {rest['rams']} | | {rest['multipliers']} | | |")
    estimate = {key: sum(int(u["count"]) * int(u[key]) for u in units) for key in ("luts", "rams", "multipliers")}
    lines.append(
        f"| Total | | {top_total['luts']} | {estimate['luts']} | {top_total['ffs']} | {top_total['rams']} "
        f"| {estimate['rams']} | {top_total['multipliers']} | {estimate['multipliers']} | |")
    if args.flat:
        # Flattening lets constants and unused outputs cross unit boundaries, so
        # the flat netlist that nextpnr gets is smaller than the sum of the units.
        with open(args.flat) as handle:
            flat = own_counts(json.load(handle)["modules"][args.top])
        lines.append(f"| Flat netlist | | {flat['luts']} | | {flat['ffs']} | {flat['rams']} | "
                     f"| {flat['multipliers']} | | |")
    lines.append(
        f"| Device | | {DEVICE['luts']} | | {DEVICE['ffs']} | {DEVICE['rams']} | | {DEVICE['multipliers']} | | |")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
