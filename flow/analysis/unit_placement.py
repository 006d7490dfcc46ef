#!/usr/bin/env python3
"""Where each unit of itm_top was placed, from a placed or routed nextpnr-ecp5 JSON."""

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

CHANNELS = 4

BEL = re.compile(r"X(\d+)/Y(\d+)/(\S+)$")

# Site kinds of regions.csv
KIND = {
    "TRELLIS_COMB": "logic",
    "TRELLIS_FF": "logic",
    "TRELLIS_RAMW": "logic",
    "DP16KD": "ram",
    "MULT18X18D": "mult",
    "ALU54B": "mult",
}

# Instances of itm_channel, in the order they are listed
SUBUNITS = [
    ("video_in", "video input"),
    ("linear", "linearize"),
    ("statistics", "highlight statistics"),
    ("base_filter", "base layer"),
    ("tone_expansion", "tone expansion"),
    ("gamut_expansion", "gamut expansion"),
    ("video_out", "output timing"),
]

# Instances of itm_top outside the channels
TOP_UNITS = [
    ("host", "host link"),
    ("sdram", "SDRAM controller"),
    ("proc_registers", "processing registers"),
    ("processing_raster", "processing raster"),
    ("reference", "reference timing"),
    ("clocks", "PLLs and global buffers"),
    ("resets", "domain reset synchronizers"),
    ("status", "status lights"),
    ("glue", "top-level glue"),
]

TOP_INSTANCES = {
    "host": "host",
    "sdram": "sdram",
    "proc_registers": "proc_registers",
    "processing_raster": "processing_raster",
    "reference": "reference",
    "ref_frame_pin": "reference",
    "video_pll": "clocks",
    "sdram_pll": "clocks",
    "host_pll": "clocks",
    "host_reset": "resets",
    "proc_reset": "resets",
    "vout_reset": "resets",
    "sdram_reset": "resets",
    "proc_shared_reset": "resets",
    "vout_shared_reset": "resets",
    "reference_reset": "resets",
    "sdram_shared_reset": "resets",
    "led_pins": "status",
}

# Cells that belong to no instance of itm_top: the constant drivers of nextpnr's packer
GLUE = {"$PACKER_GND", "$PACKER_VCC"}

# yosys can name a unit's register after the top-level net it drives
TOP_NETS = {"sdram_miss": "sdram"}

# Top-level ports by unit, for the I/O cells
PORT_UNITS = [
    (r"vin(\d)_(data|clk)$", None),
    (r"vout(\d)_(data|clk)$", None),
    (r"sdram_\w+$", "sdram"),
    (r"(usb|i2c)_\w+$", "host"),
    (r"led$", "status"),
    (r"ref_frame$", "reference"),
    (r"ref_clk_(lrc|urc)$", "clocks"),
    (r"reset_n$", "resets"),
]

# Source files that only one kind of unit uses. yosys names a cell after one of the
# nets it touches, so a cell on a unit boundary often carries the name of the next
# unit, while its src attribute still gives the RTL line it came from.
SOURCE_KIND = {
    "rtl/video/video_input.sv": "video_in",
    "rtl/video/vin_decode.sv": "video_in",
    "rtl/video/vin_fifo.sv": "video_in",
    "rtl/video/vin_lock.sv": "video_in",
    "rtl/video/vin_regs.sv": "video_in",
    "rtl/color/linearize.sv": "linear",
    "rtl/color/stats.sv": "statistics",
    "rtl/color/tone.sv": "tone_expansion",
    "rtl/color/gamut.sv": "gamut_expansion",
    "rtl/video/video_output.sv": "video_out",
    "rtl/top/itm_channel.sv": "path",
    "rtl/host/proc_regs.sv": "proc_registers",
    "rtl/video/proc_raster.sv": "processing_raster",
    "rtl/video/ref_timing.sv": "reference",
    "rtl/clock/clock_monitor.sv": "video_in",
    "rtl/clock/pll_video.sv": "clocks",
    "rtl/clock/pll_sdram.sv": "clocks",
    "rtl/clock/pll_host.sv": "clocks",
}
for stem in ("layer", "horizontal", "vertical", "recursion", "loop_adder", "carry_cell", "upsample",
             "reader", "writer", "request_crossing", "weight_product", "table_copy", "horizontal_tables"):
    SOURCE_KIND[f"rtl/base/base_{stem}.sv"] = "base_filter"
for stem in ("host_link", "host_bridge", "host_crc", "host_i2c", "host_rx", "host_tx", "reg_cdc", "event_cross"):
    SOURCE_KIND[f"rtl/host/{stem}.sv"] = "host"
for stem in ("ctrl", "engine", "arbiter", "phy", "regs", "timer"):
    SOURCE_KIND[f"rtl/sdram/sdram_{stem}.sv"] = "sdram"

# Source files used by several kinds of unit, which say nothing about the owner
SHARED_SOURCE = re.compile(r"rtl/(clock/(cdc_sync|reset_sync)|color/(color_delay|color_rom|const_mult)|io/\w+"
                           r"|top/itm_top|\w+/\w+_pkg)\.sv$")

CHANNEL_KINDS = {name for name, _ in SUBUNITS} | {"path"}

# Nets with more users than this are left out of the neighbour vote
VOTE_FANOUT = 64


class Unit:
    def __init__(self, key, label, region, indent=0):
        self.key = key
        self.label = label
        self.region = region
        self.indent = indent
        self.cells = []


def unit_list():
    units = []
    for channel in range(CHANNELS):
        base = f"channel[{channel}]"
        region = f"channel{channel}"
        units.append(Unit(base, f"channel {channel}", region))
        for instance, label in SUBUNITS:
            units.append(Unit(f"{base}.path.{instance}", label, region, 1))
        units.append(Unit(f"{base}.path", "itm_channel glue", region, 1))
        units.append(Unit(f"{base}.pins", "pins and clock monitor", region, 1))
        units.append(Unit(f"{base}.resets", "reset copies (vin_reset, unit_reset)", region, 1))
    for key, label in TOP_UNITS:
        units.append(Unit(key, label, "top"))
    return units


def fail(message):
    sys.exit(f"unit_placement: {message}")


def kind_of(key):
    if key.startswith("channel["):
        return key.split(".")[-1]
    return key


def channel_of(key):
    match = re.match(r"channel\[(\d)\]", key or "")
    return int(match.group(1)) if match else None


def unit_from_name(name):
    parts = name.split(".")
    match = re.fullmatch(r"(channel|vin_reset|unit_reset|status)\[(\d)\]", parts[0])
    if match:
        group, channel = match.groups()
        if group == "status":
            return "status"
        if group != "channel":
            return f"channel[{channel}].resets"
        if len(parts) > 2 and parts[1] == "path":
            if parts[2] in CHANNEL_KINDS:
                return f"channel[{channel}].path.{parts[2]}"
            return f"channel[{channel}].path"
        return f"channel[{channel}].pins"
    if len(parts) > 1 and parts[0] in TOP_INSTANCES:
        return TOP_INSTANCES[parts[0]]
    if name.startswith("$gbuf$"):
        return "clocks"
    for net, unit in TOP_NETS.items():
        if re.match(rf"{net}(_|$)", name):
            return unit
    if name in GLUE:
        return "glue"
    return None


def unit_from_port(name):
    port = re.sub(r"(\[\d+\])?\$tr_io(\$IOL)?$", "", name)
    for pattern, unit in PORT_UNITS:
        match = re.match(pattern, port)
        if match:
            return unit or f"channel[{match.group(1)}].pins"
    return None


def source_kinds(name, cell):
    kinds = []
    for entry in cell.get("attributes", {}).get("src", "").split("|"):
        path = entry.split(":")[0]
        kind = SOURCE_KIND.get(path)
        if kind is None and path.startswith("rtl/") and not SHARED_SOURCE.match(path):
            fail(f"cell {name} comes from {path}, which the source table of unit_placement.py does not list")
        if kind and kind not in kinds:
            kinds.append(kind)
    return kinds


def check_sources(root):
    missing = [path for path in SOURCE_KIND if not os.path.isfile(os.path.join(root, path))]
    if missing:
        fail(f"source table names files that are not in the repository: {', '.join(sorted(missing))}")


def load(path, top):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} as JSON ({error})")
    module = design.get("modules", {}).get(top) if isinstance(design, dict) else None
    if module is None or "cells" not in module:
        fail(f"{path} has no module '{top}' with cells")
    if not module["cells"]:
        fail(f"{path} has no cells")
    return module


def read_regions(path):
    boxes = defaultdict(list)
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    for number, row in enumerate(rows, start=2):
        try:
            box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
        except (KeyError, TypeError, ValueError):
            fail(f"{path} line {number} is not region,kind,x0,y0,x1,y1")
        if row["kind"] == "fifo":
            # An input FIFO's sites are block RAM sites of its own channel
            boxes[(row["region"].removesuffix("_fifo"), "ram")].append(box)
            continue
        if row["kind"] in ("loop", "writer"):
            # These sites lie inside the ram regions of the bands that hold them
            continue
        if row["kind"] not in set(KIND.values()):
            fail(f"{path} line {number} has unknown kind '{row['kind']}'")
        boxes[(row["region"], row["kind"])].append(box)
    if not boxes:
        fail(f"{path} holds no regions")
    return boxes


def placements(module):
    where = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            fail(f"cell {name} ({cell.get('type')}) has no NEXTPNR_BEL, the JSON is not placed")
        match = BEL.match(bel)
        if match is None:
            fail(f"cell {name} has a BEL that is not X/Y/site: {bel}")
        where[name] = (int(match.group(1)), int(match.group(2)), match.group(3))
    return where


def connectivity(module):
    driver = {}
    users = defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (name, port)
                users[bit].append((name, port))
    return driver, users


def carry_owner(name, module, driver, users):
    # The packer's CCU2C either ends a chain or starts one, so walk the dedicated
    # carry wire back first and then forward
    def step(current, backward):
        bits = module["cells"][current]["connections"].get("FCI" if backward else "FCO", [])
        if not bits or not isinstance(bits[0], int):
            return None
        if backward:
            return driver.get(bits[0], (None,))[0]
        following = [user for user, port in users.get(bits[0], []) if port == "FCI"]
        return following[0] if following else None

    for backward in (True, False):
        current, seen = name, set()
        while current and current.startswith("$nextpnr_") and current not in seen:
            seen.add(current)
            current = step(current, backward)
        if current and not current.startswith("$nextpnr_"):
            return current
    return None


def assign(module):
    cells = module["cells"]
    driver, users = connectivity(module)
    owner = {}
    by_source = 0
    deferred = {}

    # Names, corrected by source file
    for name, cell in cells.items():
        if cell["type"] in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
            unit = unit_from_port(name) or unit_from_name(name)
        elif name.startswith("$nextpnr_"):
            continue
        else:
            unit = unit_from_name(name)
        kinds = source_kinds(name, cell)
        if kinds and (unit is None or kind_of(unit) not in kinds):
            kind = kinds[0]
            if kind not in CHANNEL_KINDS:
                unit = kind
            elif channel_of(unit) is not None:
                unit = f"channel[{channel_of(unit)}]" + ("" if kind == "path" else ".path") + f".{kind}"
            else:
                deferred[name] = kind
                continue
            by_source += 1
        if unit is None:
            fail(f"cell {name} ({cell['type']}) belongs to no unit of itm_top")
        owner[name] = unit

    # Channel of a per-channel source file, from the cell's neighbours
    # A carry chain named after another unit has only its own links and that unit as
    # neighbours, so cells placed in one pass vote in the next, from the chain's ends inward.
    pending = dict(deferred)
    while pending:
        placed = {}
        for name, kind in pending.items():
            votes = Counter()
            for bits in cells[name]["connections"].values():
                for bit in bits:
                    if not isinstance(bit, int) or len(users.get(bit, [])) > VOTE_FANOUT:
                        continue
                    for other, _ in users[bit]:
                        unit = owner.get(other)
                        if other != name and unit and kind_of(unit) == kind and channel_of(unit) is not None:
                            votes[channel_of(unit)] += 1
            if votes:
                channel = votes.most_common(1)[0][0]
                placed[name] = f"channel[{channel}]" + ("" if kind == "path" else ".path") + f".{kind}"
        if not placed:
            # Logic that yosys shares between the channels' copies of a source file has
            # no channel of its own, so it stays with the unit its name gives
            placed = {name: unit_from_name(name) for name in pending if unit_from_name(name) is not None}
        if not placed:
            name, kind = next(iter(pending.items()))
            fail(f"cell {name} comes from a {kind} source file, and neither its name nor its neighbours give the channel")
        owner.update(placed)
        by_source += len(placed)
        for name in placed:
            del pending[name]

    # Carry cells that the packer added
    by_chain = 0
    for name in cells:
        if name.startswith("$nextpnr_"):
            chain = carry_owner(name, module, driver, users)
            if chain is None or chain not in owner:
                fail(f"cell {name} ({cells[name]['type']}) belongs to no unit of itm_top and joins no named carry chain")
            owner[name] = owner[chain]
            by_chain += 1

    # Cells named after a net of another unit cannot be told apart from their own
    # unit's cells without a source line. A cell whose neighbours with a source line
    # all belong to other units is counted as unsure.
    sourced = {name for name, cell in cells.items()
               if any(entry.startswith("rtl/") for entry in cell.get("attributes", {}).get("src", "").split("|"))}
    unsure = 0
    for name, cell in cells.items():
        if name in sourced or cell["type"] not in KIND or name.startswith("$"):
            continue
        neighbours = {owner[other] for bits in cell["connections"].values() for bit in bits
                      if isinstance(bit, int) and len(users[bit]) <= VOTE_FANOUT
                      for other, _ in users[bit] if other in sourced}
        if neighbours and owner[name] not in neighbours:
            unsure += 1
    return owner, by_source, by_chain, unsure


def inside(region_boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in region_boxes)


def summarize(unit, cells, where, regions):
    types = Counter(cells[name]["type"] for name in unit.cells)
    fabric = [name for name in unit.cells if cells[name]["type"] in KIND]
    row = {
        "unit": unit,
        "luts": types["TRELLIS_COMB"],
        "slices": len({where[name][:2] + (where[name][2].split(".")[0],) for name in unit.cells
                       if cells[name]["type"] == "TRELLIS_COMB"}),
        "ffs": types["TRELLIS_FF"],
        "rams": types["DP16KD"],
        "mults": types["MULT18X18D"],
        "alus": types["ALU54B"],
        "box": None,
        "centre": None,
        "share": {},
    }
    if not fabric:
        return row
    xs = [where[name][0] for name in fabric]
    ys = [where[name][1] for name in fabric]
    row["box"] = (min(xs), min(ys), max(xs), max(ys))
    row["centre"] = (sum(xs) / len(xs), sum(ys) / len(ys))
    for kind in ("logic", "ram", "mult"):
        members = [name for name in fabric if KIND[cells[name]["type"]] == kind]
        if members:
            boxes = regions.get((unit.region, kind), [])
            held = sum(1 for name in members if inside(boxes, where[name][0], where[name][1]))
            row["share"][kind] = (held, len(members))
    return row


def columns(row, with_alus):
    unit = row["unit"]
    name = ("  " * unit.indent) + unit.key
    values = [name, unit.label, f"{row['luts']:,}", f"{row['slices']:,}", f"{row['ffs']:,}", str(row["rams"]),
              str(row["mults"])]
    if with_alus:
        values.append(str(row["alus"]))
    values.append("{},{},{},{}".format(*row["box"]) if row["box"] else "-")
    values.append("{:.1f},{:.1f}".format(*row["centre"]) if row["centre"] else "-")
    values.append(unit.region)
    held, total = row["share"].get("logic", (0, 0))
    values.append(f"{100 * held / total:.1f}%" if total else "-")
    for kind in ("ram", "mult"):
        held, total = row["share"].get(kind, (0, 0))
        values.append(f"{held}/{total}" if total else "-")
    return values


HEADER = ["Unit", "Function", "LUT4", "Slices", "FF", "DP16KD", "MULT18X18D", "ALU54B", "Box x0,y0,x1,y1", "Centroid x,y",
          "Region", "Logic in region", "DP16KD in region", "MULT in region"]


def text_table(rows, with_alus):
    header = [title for title in HEADER if with_alus or title != "ALU54B"]
    body = [columns(row, with_alus) for row in rows]
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    lines = []
    for line in [header] + body:
        cells = [value.ljust(width) if i < 2 else value.rjust(width) for i, (value, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def rst_table(rows, with_alus):
    header = [title for title in HEADER if with_alus or title != "ALU54B"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for line in [header] + [columns(row, with_alus) for row in rows]:
        line = [value.strip() for value in line]
        line[0] = f"``{line[0]}``" if line[0] != "Unit" else line[0]
        lines.append(f"   * - {line[0]}")
        lines += [f"     - {value}" for value in line[1:]]
    return "\n".join(lines)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed JSON written by nextpnr-ecp5")
    parser.add_argument("--top", default="top", help="module name in the JSON")
    parser.add_argument("--regions", default=os.path.join(here, "..", "regions.csv"))
    parser.add_argument("--rst", help="also write the table as an RST list-table to this file")
    args = parser.parse_args()

    check_sources(os.path.join(here, "..", ".."))
    module = load(args.design, args.top)
    regions = read_regions(args.regions)
    where = placements(module)
    owner, by_source, by_chain, unsure = assign(module)

    units = unit_list()
    index = {unit.key: unit for unit in units}
    for region in sorted({unit.region for unit in units}):
        if (region, "logic") not in regions:
            fail(f"{args.regions} has no logic rectangle for region {region}")
    for name, key in owner.items():
        if key not in index:
            fail(f"cell {name} was given unit {key}, which the table does not list")
        index[key].cells.append(name)
    for channel in range(CHANNELS):
        whole = index[f"channel[{channel}]"]
        whole.cells = [name for unit in units if unit.indent and channel_of(unit.key) == channel
                       and not unit.key.endswith(".resets") for name in unit.cells]

    cells = module["cells"]
    rows = [summarize(unit, cells, where, regions) for unit in units if unit.cells]
    with_alus = any(row["alus"] for row in rows)

    print(f"Design: {args.design}")
    print(f"Cells: {len(cells):,}")
    print(f"Given the unit of their source file instead of their name: {by_source:,}")
    print(f"Packer carry cells given the unit of their chain: {by_chain:,}")
    print(f"Unsure, every neighbour with a source line is in another unit: {unsure:,}")
    print()
    print(text_table(rows, with_alus))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(rst_table(rows, with_alus) + "\n")


if __name__ == "__main__":
    main()
