#!/usr/bin/env python3
"""Put the reset or enable pins of one net of a placed nextpnr JSON behind a DCCA of its own."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("output")
parser.add_argument("--net", action="append", required=True, help="net name, repeated")
parser.add_argument("--bel", action="append", required=True, help="free DCCA bel, one per net")
parser.add_argument("--ports", default="LSR,CE", help="sink pins moved onto the global")
parser.add_argument("--route-last", action="append", default=[],
                    help="DCCA cell that drives clock pins only, renamed so the global router takes it last")
parser.add_argument("--top", default="top")
args = parser.parse_args()

if len(args.net) != len(args.bel):
    sys.exit("error: give one --bel for every --net")
moved_ports = set(args.ports.split(","))

try:
    with open(args.placed) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"error: cannot read {args.placed} as a nextpnr JSON ({error})")
module = design.get("modules", {}).get(args.top)
if module is None:
    sys.exit(f"error: {args.placed} has no module '{args.top}'")
cells = module["cells"]
netnames = module["netnames"]

used_bels = {cell["attributes"].get("NEXTPNR_BEL") for cell in cells.values()}
next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

for name, bel in zip(args.net, args.bel):
    if name not in netnames:
        sys.exit(f"error: no net '{name}'")
    if bel in used_bels:
        sys.exit(f"error: bel {bel} is taken")
    (bit,) = netnames[name]["bits"]

    # The global gets a new bit, and the moved sinks are rewired onto it
    global_bit = next_bit
    next_bit += 1
    moved = 0
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port not in moved_ports:
                continue
            if bit in bits:
                cell["connections"][port] = [global_bit if b == bit else b for b in bits]
                moved += 1
    if moved == 0:
        sys.exit(f"error: net '{name}' has no {args.ports} sinks")

    cells[f"$gbuf$reset${name}"] = {
        "hide_name": 1,
        "type": "DCCA",
        "parameters": {},
        "attributes": {"NEXTPNR_BEL": bel, "BEL_STRENGTH": "00000000000000000000000000000101"},
        "port_directions": {"CE": "input", "CLKI": "input", "CLKO": "output"},
        "connections": {"CE": [], "CLKI": [bit], "CLKO": [global_bit]},
    }
    # router1 skips a net only when it carries the global flag
    netnames[f"$glbnet$reset${name}"] = {
        "hide_name": 1,
        "bits": [global_bit],
        "attributes": {"ECP5_IS_GLOBAL": "00000000000000000000000000000001"},
    }
    used_bels.add(bel)
    print(f"{name}: {moved} sinks moved behind {bel}")

# nextpnr 0.11.1 walks the DCCAs in reverse name order and gives each the lowest free
# global, but only globals 0 to 7 reach fabric pins. A clock-only buffer renamed to sort
# first is walked last, so it takes a global from 8 up.
for name in args.route_last:
    cell = cells.pop(name, None)
    if cell is None or cell["type"] != "DCCA":
        sys.exit(f"error: no DCCA cell '{name}'")
    cells["$" + name] = cell
    print(f"{name} renamed to ${name}")

with open(args.output, "w") as handle:
    json.dump(design, handle)
