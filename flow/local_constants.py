#!/usr/bin/env python3
"""Give the constant control pins of distributed RAMs and multipliers local drivers."""

# nextpnr-ecp5 ties every constant pin that has no configuration bit of its own to one
# of two nets, each driven by a single LUT. In this design that is the write enable of
# every distributed RAM, always on, and the SIGNEDA, SIGNEDB, SOURCEA and SOURCEB pins
# of every multiplier: about 1,900 pins from two LUTs, which the router has to reach
# across the whole die and which led the last iterations of the slowest seeds
# (runs/router-congestion-1.1.md). We give each distributed RAM, and each group of a
# few multipliers of one unit, a LUT4 of its own whose INIT holds the constant, with
# no input connected. Nothing else in the netlist changes. The check below reads both
# netlists back and stops on any other difference, or on a driver whose output is not
# the constant of every pin that it now drives.

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TARGETS = {
    "TRELLIS_DPR16X4": ("WRE",),
    "MULT18X18D": ("SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB"),
}
MULTIPLIERS_PER_DRIVER = 4
LUT_PORTS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}
MEMORY_BITS = re.compile(r"(\.\d+)+$")


def group_of(name, cell_type, order):
    """Driver group of a cell: one memory, or a few multipliers of one unit."""
    if cell_type == "TRELLIS_DPR16X4":
        return MEMORY_BITS.sub("", name)
    unit = ".".join(name.split(".")[:-1]) or "top"
    return f"{unit}.multipliers{order // MULTIPLIERS_PER_DRIVER}"


def constant_pins(cells):
    """(cell, port, value) of every targeted pin tied to a constant."""
    pins = []
    for name in sorted(cells):
        cell = cells[name]
        for port in TARGETS.get(cell["type"], ()):
            bits = cell["connections"].get(port)
            if bits is None:
                continue
            if len(bits) != 1:
                sys.exit(f"local_constants: {name}.{port} has {len(bits)} bits")
            if bits[0] in ("0", "1"):
                pins.append((name, port, int(bits[0])))
    return pins


def rewrite(module, plant=False):
    cells = module["cells"]
    used = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    used += [b for cell in cells.values() for bits in cell["connections"].values() for b in bits
             if isinstance(b, int)]
    fresh = 1 + max(used, default=1)

    # Multipliers are grouped in name order within their unit
    order = {}
    per_unit = Counter()
    for name in sorted(cells):
        if cells[name]["type"] == "MULT18X18D":
            unit = ".".join(name.split(".")[:-1]) or "top"
            order[name] = per_unit[unit]
            per_unit[unit] += 1

    drivers = {}
    counts = Counter()
    for name, port, value in constant_pins(cells):
        key = (group_of(name, cells[name]["type"], order.get(name, 0)), value)
        if key not in drivers:
            driver = f"{key[0]}$local_{'one' if value else 'zero'}"
            if driver in cells:
                sys.exit(f"local_constants: {driver} already in the netlist")
            init = 0xFFFF if value else 0x0000
            if plant and not drivers:
                init ^= 0x0001
            cells[driver] = {
                "hide_name": 0,
                "type": "LUT4",
                "parameters": {"INIT": format(init, "016b")},
                "attributes": {},
                "port_directions": dict(LUT_PORTS),
                "connections": {"A": ["x"], "B": ["x"], "C": ["x"], "D": ["x"], "Z": [fresh]},
            }
            # yosys keeps cells and wires in one namespace, so the net gets a name of its own
            module["netnames"][driver.replace("$local_", "$local_net_")] = {
                "hide_name": 0, "bits": [fresh], "attributes": {}}
            drivers[key] = fresh
            fresh += 1
            counts["drivers added"] += 1
        cells[name]["connections"][port] = [drivers[key]]
        counts[f"{cells[name]['type']} {port} pins"] += 1
    return counts


def check(before, after):
    """Every difference is a targeted constant pin moved to a LUT4 that gives that constant."""
    old, new = before["cells"], after["cells"]
    drivers = {}
    for name, cell in new.items():
        if name in old:
            continue
        if cell["type"] != "LUT4" or set(cell["connections"]) != set(LUT_PORTS):
            return f"added cell {name} is not a LUT4"
        if any(cell["connections"][p] != ["x"] for p in "ABCD"):
            return f"added LUT {name} has an input connected"
        init = cell["parameters"].get("INIT", "")
        if init not in ("0" * 16, "1" * 16):
            return f"added LUT {name} has INIT {init}, not a constant"
        net = cell["connections"]["Z"][0]
        if not isinstance(net, int):
            return f"added LUT {name} drives no net"
        drivers[net] = int(init[0])
    for name, cell in old.items():
        if name not in new:
            return f"cell {name} was removed"
        other = new[name]
        if other["type"] != cell["type"] or other["parameters"] != cell["parameters"]:
            return f"cell {name} changed type or parameters"
        if set(other["connections"]) != set(cell["connections"]):
            return f"cell {name} changed its ports"
        for port, bits in cell["connections"].items():
            if other["connections"][port] == bits:
                continue
            if port not in TARGETS.get(cell["type"], ()) or bits[0] not in ("0", "1"):
                return f"{name}.{port} changed and is not a targeted constant pin"
            net = other["connections"][port][0]
            if net not in drivers:
                return f"{name}.{port} was moved to a net that no added LUT drives"
            if drivers[net] != int(bits[0]):
                return f"{name}.{port} was {bits[0]} and its driver gives {drivers[net]}"
    # Nothing else may read or drive an added net
    for name, cell in new.items():
        for port, bits in cell["connections"].items():
            for b in bits:
                if b in drivers and name in old and port not in TARGETS.get(cell["type"], ()):
                    return f"{name}.{port} reads an added constant net"
    if set(after["netnames"]) & set(new):
        return "a net shares its name with a cell"
    if constant_pins(new):
        return "targeted pins are still tied to a constant"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="write the counts here")
    parser.add_argument("--plant", action="store_true",
                        help="give the first driver a wrong INIT bit, to show the check failing")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design.get("modules", {}):
        sys.exit(f"local_constants: module {args.top} not in {args.netlist}")
    module = design["modules"][args.top]
    with open(args.netlist) as handle:
        before = json.load(handle)["modules"][args.top]

    counts = rewrite(module, plant=args.plant)
    if counts["drivers added"] == 0:
        sys.exit("local_constants: no constant write enable or multiplier control pin, nothing to judge")
    problem = check(before, module)
    if problem:
        sys.exit(f"local_constants: check failed: {problem}")

    lines = [f"{key}: {value}" for key, value in sorted(counts.items())]
    lines.append("check: every change is a targeted constant pin moved to a LUT4 giving that constant")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)

    with open(args.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
