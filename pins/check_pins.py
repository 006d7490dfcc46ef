#!/usr/bin/env python3
"""Check the pin table against the Trellis I/O database and the bank plan."""

import argparse
import collections
import csv
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

COLUMNS = ["port", "ball", "bank", "side", "direction", "io_type", "drive", "slew", "pull",
           "role", "group", "frequency_mhz"]
DIRECTIONS = {"input", "output", "inout"}
VOLTAGE = {"LVCMOS18": "1.8", "LVCMOS33": "3.3"}
ROLES = {"data", "control", "clock", "pll_input", "forwarded_clock", "reset", "status", "i2c"}
CLOCK_ROLES = {"clock", "pll_input", "forwarded_clock"}
USED_BANKS = {0, 1, 2, 3, 6, 7}

# Each reference copy and the bridge clock must reach their own corner PLL
PLL_INPUTS = {
    "ref_clk_lrc": "LRC_GPLL0T_IN",
    "ref_clk_urc": "URC_GPLL1T_IN",
    "usb_clk": "ULC_GPLL1T_IN",
}

# Board voltages of the devices behind each group
GROUP_STANDARD = {r"vin\d|vout\d": "LVCMOS18", r"sdram|usb": "LVCMOS33"}


def load_database(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    rows = [loc["row"] for loc in database["packages"][PACKAGE].values()]
    cols = [loc["col"] for loc in database["packages"][PACKAGE].values()]
    last_row, last_col = max(rows), max(cols)
    balls = {}
    for ball, loc in database["packages"][PACKAGE].items():
        meta = metadata[(loc["row"], loc["col"], loc["pio"])]
        if loc["row"] == 0:
            side = "top"
        elif loc["row"] == last_row:
            side = "bottom"
        elif loc["col"] == 0:
            side = "left"
        elif loc["col"] == last_col:
            side = "right"
        else:
            side = "unknown"
        balls[ball] = {"bank": meta["bank"], "side": side, "function": meta.get("function", "")}
    return balls


def check_table(rows, balls):
    errors = []

    def fail(row, message):
        errors.append(f"{row['port'] or '?'}: {message}")

    # Fields
    for row in rows:
        if row["ball"] not in balls:
            fail(row, f"ball {row['ball']} is not in {PACKAGE}")
            continue
        ball = balls[row["ball"]]
        if str(ball["bank"]) != row["bank"]:
            fail(row, f"ball {row['ball']} is in bank {ball['bank']}, table says {row['bank']}")
        if ball["side"] != row["side"]:
            fail(row, f"ball {row['ball']} is on the {ball['side']} side, table says {row['side']}")
        if ball["bank"] not in USED_BANKS:
            fail(row, f"bank {ball['bank']} is not in the bank plan")
        if row["direction"] not in DIRECTIONS:
            fail(row, f"unknown direction {row['direction']}")
        if row["io_type"] not in VOLTAGE:
            fail(row, f"unknown I/O standard {row['io_type']}")
        if row["role"] not in ROLES:
            fail(row, f"unknown role {row['role']}")
        if row["drive"] and (row["io_type"] != "LVCMOS33" or row["direction"] == "input"):
            fail(row, "drive strength is only set on 3.3 V outputs")
        for pattern, standard in GROUP_STANDARD.items():
            if re.fullmatch(pattern, row["group"]) and row["io_type"] != standard:
                fail(row, f"group {row['group']} must use {standard}")

    # Unique ports and balls
    for key in ("port", "ball"):
        counts = collections.Counter(row[key] for row in rows)
        for value, count in sorted(counts.items()):
            if count > 1:
                errors.append(f"{key} {value} is used {count} times")

    # One VCCIO per bank
    bank_voltages = collections.defaultdict(set)
    for row in rows:
        if row["io_type"] in VOLTAGE:
            bank_voltages[row["bank"]].add(VOLTAGE[row["io_type"]])
    for bank, voltages in sorted(bank_voltages.items()):
        if len(voltages) > 1:
            errors.append(f"bank {bank} mixes VCCIO {' and '.join(sorted(voltages))} V")

    # Clock pins
    for row in rows:
        function = balls.get(row["ball"], {}).get("function", "")
        if row["role"] == "clock":
            if not function.startswith("PCLKT"):
                fail(row, f"input clock on {row['ball']}, which is not a PCLKT pin")
            if not row["frequency_mhz"]:
                fail(row, "input clock without a frequency")
        if row["role"] == "pll_input":
            wanted = PLL_INPUTS.get(row["port"])
            if wanted is None or function != wanted:
                fail(row, f"PLL input on {row['ball']} ({function or 'no function'}), "
                          f"expected {wanted or 'a planned PLL input port'}")
            if not row["frequency_mhz"]:
                fail(row, "PLL input without a frequency")
        if row["role"] in ("clock", "pll_input") and row["direction"] != "input":
            fail(row, "clock pin must be an input")
        if row["role"] == "forwarded_clock" and row["direction"] != "output":
            fail(row, "forwarded clock must be an output")

    # Buses in the bank of their clock
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    for name, members in sorted(groups.items()):
        clocks = [row for row in members if row["role"] in CLOCK_ROLES]
        if not clocks:
            continue
        clock_bank = clocks[0]["bank"]
        for row in members:
            if row["bank"] != clock_bank:
                fail(row, f"in bank {row['bank']}, but the clock of group {name} is in bank {clock_bank}")

    # Video inputs and outputs on opposite sides
    input_sides = {row["side"] for row in rows if re.fullmatch(r"vin\d", row["group"])}
    output_sides = {row["side"] for row in rows if re.fullmatch(r"vout\d", row["group"])}
    opposite = {"left": "right", "right": "left", "top": "bottom", "bottom": "top"}
    if len(input_sides) != 1 or len(output_sides) != 1 or \
            opposite.get(next(iter(input_sides), "")) != next(iter(output_sides), ""):
        errors.append(f"video inputs on {sorted(input_sides)} and outputs on {sorted(output_sides)} "
                      "are not on opposite sides")

    return errors


def netlist_ports(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        sys.exit(f"check_pins: module {top} not in {path}")
    bits = {}
    for name, port in modules[top]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            # A scalar and a one-bit vector look alike in the JSON, so check_ports
            # accepts either spelling in the table.
            bits[name] = port["direction"]
        else:
            for i in range(width):
                bits[f"{name}[{offset + i}]"] = port["direction"]
    return bits


def check_ports(rows, ports):
    errors = []
    table = {row["port"]: row["direction"] for row in rows}
    for name, direction in sorted(ports.items()):
        alias = name + "[0]"
        if name in table:
            found = name
        elif alias in table:
            found = alias
        else:
            errors.append(f"{name}: top port bit has no row in the table")
            continue
        if table[found] != direction:
            errors.append(f"{name}: direction {direction} in the netlist, {table[found]} in the table")
    known = set(ports) | {name + "[0]" for name in ports}
    for name in sorted(table):
        if name not in known:
            errors.append(f"{name}: row has no port bit in the netlist")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--netlist", help="yosys JSON netlist whose top ports must all be placed")
    parser.add_argument("--top", default="itm_top")
    args = parser.parse_args()

    if not os.path.exists(args.database):
        sys.exit(f"check_pins: database {args.database} not found")
    balls = load_database(args.database)

    with open(args.table, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"check_pins: {args.table} columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        sys.exit(f"check_pins: {args.table} has no rows")

    errors = check_table(rows, balls)
    if args.netlist:
        errors += check_ports(rows, netlist_ports(args.netlist, args.top))

    for error in errors:
        print(f"check_pins: {error}")
    banks = collections.Counter(row["bank"] for row in rows)
    summary = ", ".join(f"bank {bank} {count}" for bank, count in sorted(banks.items()))
    print(f"check_pins: {len(rows)} pins ({summary}), {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
