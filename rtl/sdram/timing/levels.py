#!/usr/bin/env python3
"""LUT levels into the flip-flops of one hierarchy in a mapped ECP5 netlist."""
import argparse
import collections
import json
import re
import sys


# A CCU2C counts as one level from its A to D inputs and adds nothing along its
# carry, because the chain runs on the dedicated carry wires.
LUT_INPUTS = {"LUT4": ("A", "B", "C", "D")}
CARRY_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
FF_INPUTS = ("DI", "CE", "LSR")


def fail(message):
    print(f"levels: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", required=True,
                        help="source file of the flip-flops counted, as in their src attribute")
    parser.add_argument("--limit", type=int, help="fail above this many levels")
    parser.add_argument("--show", type=int, default=10, help="registers listed")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")
    cells = module["cells"]

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)

    driver = {}
    for cell_name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = cell_name

    # Prefer a name from the source over one that yosys made from a cell port
    def label(bit):
        if not names[bit]:
            return f"bit {bit}"
        plain = [n for n in names[bit] if not re.search(r"_(LUT4|TRELLIS_FF|CCU2C)_", n)]
        return min(plain or names[bit], key=len)

    # Depth of every net, iterative to survive long cones
    depth = {}

    def resolve(root):
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in depth:
                stack.pop()
                continue
            cell = cells.get(driver.get(bit))
            if cell is None or cell["type"] not in ("LUT4", "CCU2C"):
                depth[bit] = (0, None)
                stack.pop()
                continue
            if cell["type"] == "LUT4":
                steps = [(port, 1) for port in LUT_INPUTS["LUT4"]]
            else:
                steps = [(port, 1) for port in CARRY_INPUTS] + [("CIN", 0)]
            inputs = [(b, cost) for port, cost in steps
                      for b in cell["connections"].get(port, []) if isinstance(b, int)]
            missing = [b for b, _ in inputs if b not in depth]
            if missing:
                stack.extend(missing)
                continue
            best = (0, None)
            for b, cost in inputs:
                if depth[b][0] + cost > best[0] or best[1] is None:
                    best = (depth[b][0] + cost, b)
            depth[bit] = best
            stack.pop()

    def path(bit):
        chain = [label(bit)]
        while depth[bit][1] is not None:
            bit = depth[bit][1]
            chain.append(label(bit))
        return list(reversed(chain))

    # Registers of the hierarchy, deepest input per register name
    worst = {}
    for cell in cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        origin = [part for part in cell.get("attributes", {}).get("src", "").split("|")
                  if args.source in part]
        if not origin:
            continue
        line = origin[0].split(":")[1].split(".")[0]
        register = f"{label(cell['connections']['Q'][0])} (line {line})"
        for port in FF_INPUTS:
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int):
                    continue
                resolve(bit)
                levels = depth[bit][0]
                if register not in worst or levels > worst[register][0]:
                    worst[register] = (levels, port, bit)
    if not worst:
        fail(f"no flip-flop from {args.source} in {args.top}")

    ranked = sorted(worst.items(), key=lambda item: (-item[1][0], item[0]))
    print(f"{len(worst)} flip-flop outputs from {args.source}, deepest {ranked[0][1][0]} levels")
    for register, (levels, port, bit) in ranked[:args.show]:
        print(f"{levels:3d} {port:3s} {register}")
        print("      " + " -> ".join(path(bit)))

    if args.limit is not None:
        over = [r for r, (levels, _, _) in ranked if levels > args.limit]
        if over:
            print(f"levels: {len(over)} registers deeper than {args.limit}", file=sys.stderr)
            sys.exit(1)


if __name__ == "__main__":
    main()
