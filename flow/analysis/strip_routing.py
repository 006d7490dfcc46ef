#!/usr/bin/env python3
"""Turn a routed nextpnr JSON back into a placed one, so the router can be rerun on it."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("routed")
parser.add_argument("placed")
parser.add_argument("--top", default="top")
args = parser.parse_args()

try:
    with open(args.routed) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"error: cannot read {args.routed} as a nextpnr JSON ({error})")

module = design.get("modules", {}).get(args.top)
if module is None or "route" not in module.get("settings", {}):
    sys.exit(f"error: {args.routed} has no routed module '{args.top}'")

# nextpnr resumes at the first step whose setting is missing
del module["settings"]["route"]

cleared = 0
for net in module["netnames"].values():
    if net["attributes"].pop("ROUTING", None) is not None:
        cleared += 1

with open(args.placed, "w") as handle:
    json.dump(design, handle)
print(f"{cleared} nets cleared")
