#!/usr/bin/env python3
"""Move the memory contents of a yosys Verilog netlist into $readmemh files."""

import argparse
import pathlib
import re
import sys

ENTRY = re.compile(r"^\s+(\\\S+|\w+) \[(\d+)\] = (\d+)'([hdb])([0-9a-fA-FxXzZ_]+);$")


def hex_digits(width, base, digits):
    digits = digits.replace("_", "").lower()
    if base == "h":
        return digits
    if base == "d":
        return format(int(digits), "x")
    if "x" in digits or "z" in digits:
        raise ValueError("unknown bits in a binary memory word")
    return format(int(digits, 2), "x")


def convert(lines, table_dir):
    out = []
    tables = 0
    i = 0
    while i < len(lines):
        if lines[i].rstrip("\n") != "  initial begin":
            out.append(lines[i])
            i += 1
            continue

        # Collect one initial block
        end = i + 1
        while end < len(lines) and lines[end].rstrip("\n") != "  end":
            end += 1
        if end == len(lines):
            sys.exit("readmem: initial block without end at line %d" % (i + 1))
        body = lines[i + 1:end]
        matches = [ENTRY.match(line.rstrip("\n")) for line in body]
        names = {m.group(1) for m in matches if m}

        # Blocks that set anything but one memory stay as they are
        if not body or not all(matches) or len(names) != 1:
            out.extend(lines[i:end + 1])
            i = end + 1
            continue

        path = table_dir / ("memory%d.hex" % tables)
        tables += 1
        addresses = [int(m.group(2)) for m in matches]
        with open(path, "w") as table:
            for address, m in zip(addresses, matches):
                table.write("@%x %s\n" % (address, hex_digits(m.group(3), m.group(4), m.group(5))))

        # Explicit bounds, since Icarus reads a descending memory in either order otherwise
        out.append('  initial $readmemh("%s", %s , %d, %d);\n'
                   % (path, names.pop(), min(addresses), max(addresses)))
        i = end + 1
    return out, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tables", required=True, help="folder for the hex files")
    args = parser.parse_args()

    table_dir = pathlib.Path(args.tables).resolve()
    table_dir.mkdir(parents=True, exist_ok=True)
    with open(args.netlist) as netlist:
        lines = netlist.readlines()
    out, tables = convert(lines, table_dir)
    with open(args.output, "w") as netlist:
        netlist.writelines(out)
    print("readmem: %d memories moved to %s" % (tables, table_dir))


if __name__ == "__main__":
    main()
