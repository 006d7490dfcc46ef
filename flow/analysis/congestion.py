#!/usr/bin/env python3
"""Routing demand of a placed nextpnr-ecp5 design (RUDY) against the wire supply of its tiles."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# Wires starting in one logic tile, by class, and the tiles each one spans. The local
# H00 and V00 wires are left out, so a ratio of 1.0 is congested but not yet unroutable.
WIRE_CLASSES = {"H01": (4, 1), "H02": (16, 2), "H06": (8, 6), "V01": (4, 1), "V02": (16, 2), "V06": (8, 6)}
SUPPLY = {axis: sum(count * span for name, (count, span) in WIRE_CLASSES.items() if name[0] == axis) for axis in "HV"}

BEL = re.compile(r"X(\d+)/Y(\d+)/")
WIRE = re.compile(r"X(\d+)/Y(\d+)/([HV]0[126])[NSEW]")

# Pin-count correction of the half perimeter (Cheng's table, linear beyond 50)
STEINER = [1.0, 1.0, 1.0, 1.0, 1.0828, 1.1536, 1.2206, 1.2823, 1.3385, 1.3991, 1.4493]


def steiner(pins):
    if pins < len(STEINER):
        return STEINER[pins]
    if pins <= 50:
        return 1.4493 + (pins - 10) * (2.7933 - 1.4493) / 40
    return 2.7933 + 0.02616 * (pins - 50)


def unit_of(cell_name):
    parts = cell_name.split(".")
    if parts[0].startswith("channel[") and len(parts) > 2 and parts[1] == "path":
        return f"{parts[0]}.{parts[2]}"
    if parts[0].startswith("channel[") and len(parts) > 1:
        return f"{parts[0]}.{parts[1].split('_')[0]}"
    return parts[0].split("_")[0] if parts[0] else cell_name


def load(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"error: cannot read {path} as a nextpnr JSON ({error})")
    module = design.get("modules", {}).get(top)
    if module is None:
        sys.exit(f"error: {path} has no module '{top}'")
    return module


def build_nets(module):
    position = {}
    for name, cell in module["cells"].items():
        match = BEL.match(cell["attributes"].get("NEXTPNR_BEL", ""))
        if match is None:
            sys.exit(f"error: cell {name} is not placed")
        position[name] = (int(match.group(1)), int(match.group(2)))

    driver = {}
    sinks = defaultdict(list)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))

    names = {}
    routing = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and bit not in names:
                names[bit] = name
                if net["attributes"].get("ROUTING"):
                    routing[bit] = net["attributes"]["ROUTING"]
    return position, driver, sinks, names, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed JSON written by nextpnr-ecp5")
    parser.add_argument("--top", default="top")
    parser.add_argument("--window", type=int, default=4, help="tiles per side of a hot-spot window")
    parser.add_argument("--hot", type=int, default=12, help="hot-spot windows listed")
    parser.add_argument("--fanout", type=int, default=128, help="fabric nets listed from this many sinks")
    parser.add_argument("--csv", help="per-tile demand, supply and use")
    args = parser.parse_args()

    module = load(args.design, args.top)
    position, driver, sinks, names, routing = build_nets(module)
    cells = module["cells"]
    width = 1 + max(x for x, _ in position.values())
    height = 1 + max(y for _, y in position.values())

    # Demand per tile and direction
    demand = {axis: [[0.0] * width for _ in range(height)] for axis in "HV"}
    contribution = defaultdict(float)
    big_nets = []
    global_nets = 0
    for bit, users in sinks.items():
        if bit not in driver:
            continue
        source, _ = driver[bit]
        if cells[source]["type"] in ("DCCA", "DCSC"):
            global_nets += 1
            continue
        tiles = {position[source]} | {position[cell] for cell, _ in users}
        xs = [x for x, _ in tiles]
        ys = [y for _, y in tiles]
        box_width = max(xs) - min(xs) + 1
        box_height = max(ys) - min(ys) + 1
        if len(users) >= args.fanout:
            ports = Counter(port for _, port in users).most_common(3)
            big_nets.append((len(users), names.get(bit, str(bit)), cells[source]["type"], ports,
                             (min(xs), min(ys), max(xs), max(ys)), position[source]))
        if len(tiles) < 2:
            continue
        factor = steiner(len(users) + 1)
        horizontal = factor * (box_width - 1) / (box_width * box_height)
        vertical = factor * (box_height - 1) / (box_width * box_height)
        for y in range(min(ys), max(ys) + 1):
            row_h = demand["H"][y]
            row_v = demand["V"][y]
            for x in range(min(xs), max(xs) + 1):
                row_h[x] += horizontal
                row_v[x] += vertical
        contribution[names.get(bit, str(bit))] = factor * (box_width + box_height - 2)

    # Wires bound by the router, counted in the tile that names them
    used = {axis: [[0.0] * width for _ in range(height)] for axis in "HV"}
    used_by_class = Counter()
    for text in routing.values():
        for wire in text.split(";")[0::3]:
            match = WIRE.match(wire)
            if match is None:
                continue
            x, y, wire_class = int(match.group(1)), int(match.group(2)), match.group(3)
            if x < width and y < height:
                used[wire_class[0]][y][x] += WIRE_CLASSES[wire_class][1]
                used_by_class[wire_class] += 1

    routed = bool(used_by_class)

    # Which tiles are logic, block RAM or multiplier columns and rows
    kind = defaultdict(Counter)
    for name, cell in cells.items():
        kind[position[name]][cell["type"]] += 1
        if name.endswith("$bit0"):
            kind[position[name]]["rewritten chain head"] += 1
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "CCU2":
            kind[position[name]]["CCU2"] += 1
    ram_rows = sorted({y for (x, y), count in kind.items() if count["DP16KD"]})
    dsp_rows = sorted({y for (x, y), count in kind.items() if count["MULT18X18D"]})

    print(f"Design: {args.design}")
    print(f"Grid {width} x {height} tiles, supply {SUPPLY['H']} horizontal and {SUPPLY['V']} vertical "
          f"tile-lengths of wire per tile")
    print(f"Fabric nets {len([b for b in sinks if b in driver]) - global_nets}, global nets {global_nets}")
    print(f"Block RAM rows {ram_rows}")
    print(f"Multiplier rows {dsp_rows}")

    total_h = sum(map(sum, demand["H"]))
    total_v = sum(map(sum, demand["V"]))
    print(f"Estimated wirelength: {total_h:.0f} horizontal, {total_v:.0f} vertical tile-lengths")
    if routed:
        routed_h = sum(map(sum, used["H"]))
        routed_v = sum(map(sum, used["V"]))
        print(f"Routed wirelength: {routed_h:.0f} horizontal, {routed_v:.0f} vertical tile-lengths "
              f"({', '.join(f'{k} {v}' for k, v in sorted(used_by_class.items()))})")

    # Hot-spot windows
    step = args.window
    windows = []
    for y0 in range(0, height, step):
        for x0 in range(0, width, step):
            tiles = [(x, y) for y in range(y0, min(y0 + step, height)) for x in range(x0, min(x0 + step, width))]
            ratio = {axis: sum(demand[axis][y][x] for x, y in tiles) / (SUPPLY[axis] * len(tiles)) for axis in "HV"}
            use = {axis: sum(used[axis][y][x] for x, y in tiles) / (SUPPLY[axis] * len(tiles)) for axis in "HV"}
            windows.append((max(ratio.values()), x0, y0, ratio, use, tiles))
    windows.sort(reverse=True)
    over = {limit: sum(1 for window in windows if window[0] >= limit) for limit in (0.8, 1.0, 1.2)}
    band = Counter()
    for peak, x0, y0, *_ in windows:
        if peak >= 1.0:
            band[y0] += 1
    print(f"Windows of {args.window} x {args.window} tiles at or above 0.8: {over[0.8]}, 1.0: {over[1.0]}, "
          f"1.2: {over[1.2]}, peak {windows[0][0]:.2f} at X{windows[0][1]} Y{windows[0][2]}")
    if band:
        print("Rows of windows at or above 1.0: " + ", ".join(f"Y{y} {n}" for y, n in sorted(band.items())))

    print()
    print(f"Hot spots ({step} x {step} tile windows, demand over supply)")
    header = "  window        H demand  V demand"
    if routed:
        header += "  H used  V used"
    print(header + "  contents")
    for peak, x0, y0, ratio, use, tiles in windows[: args.hot]:
        contents = Counter()
        for tile in tiles:
            contents.update(kind.get(tile, {}))
        units = Counter()
        for name in cells:
            if position[name] in set(tiles):
                units[unit_of(name)] += 1
        line = f"  X{x0:3d} Y{y0:3d}     {ratio['H']:7.2f}   {ratio['V']:7.2f}"
        if routed:
            line += f"   {use['H']:5.2f}   {use['V']:5.2f}"
        special = ", ".join(f"{k} {contents[k]}" for k in ("DP16KD", "MULT18X18D", "CCU2", "rewritten chain head")
                            if contents[k])
        line += "  " + ", ".join(f"{k} {v}" for k, v in units.most_common(3))
        if special:
            line += f" | {special}"
        print(line)

    # Coarse picture of the whole die, eight tiles a character, top row first
    print()
    print("Demand over supply, larger of H and V, eight tiles a character (Y0 at the top):")
    print("  . below 0.3, - 0.3, + 0.5, * 0.7, # 0.9 and above")
    for y0 in range(0, height, 8):
        row = ""
        for x0 in range(0, width, 8):
            tiles = [(x, y) for y in range(y0, min(y0 + 8, height)) for x in range(x0, min(x0 + 8, width))]
            peak = max(sum(demand[axis][y][x] for x, y in tiles) / (SUPPLY[axis] * len(tiles)) for axis in "HV")
            row += "." if peak < 0.3 else "-" if peak < 0.5 else "+" if peak < 0.7 else "*" if peak < 0.9 else "#"
        print(f"  Y{y0:3d} {row}")

    print()
    print(f"Fabric nets with {args.fanout} or more sinks")
    print("  sinks  net  (driver, main sink pins, bounding box, driver tile, share of estimated wirelength)")
    total = total_h + total_v
    for count, name, source_type, ports, box, source in sorted(big_nets, reverse=True):
        share = 100 * contribution.get(name, 0) / total if total else 0
        pins = " ".join(f"{port} {n}" for port, n in ports)
        print(f"  {count:5d}  {name}  ({source_type}, {pins}, X{box[0]}-{box[2]} Y{box[1]}-{box[3]}, "
              f"at X{source[0]} Y{source[1]}, {share:.2f}%)")

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("x,y,demand_h,demand_v,used_h,used_v\n")
            for y in range(height):
                for x in range(width):
                    handle.write(f"{x},{y},{demand['H'][y][x]:.2f},{demand['V'][y][x]:.2f},"
                                 f"{used['H'][y][x]:.0f},{used['V'][y][x]:.0f}\n")


if __name__ == "__main__":
    main()
