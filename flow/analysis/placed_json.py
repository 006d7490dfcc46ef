#!/usr/bin/env python3
"""Packed JSON with the positions of a placement_dump.py file, for congestion.py and unit_placement.py.

The bel names are X/Y/Z positions, not nextpnr's names, so nextpnr cannot load the result."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("packed")
parser.add_argument("placement")
parser.add_argument("output")
args = parser.parse_args()

try:
    with open(args.packed) as handle:
        design = json.load(handle)
    module = design["modules"]["top"]
    with open(args.placement) as handle:
        positions = dict((fields[0], fields[2:]) for fields in map(str.split, handle) if len(fields) == 5)
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"placed_json: cannot read the inputs ({error})")

missing = [name for name in module["cells"] if name not in positions]
if missing or len(positions) != len(module["cells"]):
    sys.exit(f"placed_json: the placement does not match the packed netlist ({len(missing)} cells without a position, "
             f"{len(positions)} positions for {len(module['cells'])} cells)")
for name, cell in module["cells"].items():
    x, y, z = positions[name]
    cell["attributes"]["NEXTPNR_BEL"] = f"X{x}/Y{y}/Z{z}"
with open(args.output, "w") as handle:
    json.dump(design, handle)
