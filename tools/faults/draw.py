#!/usr/bin/env python3
"""Draw planted faults from the RTL and the constraints and append them to faults.csv."""

import argparse
import csv
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "tools" / "faults" / "faults.csv"
COLUMNS = ["id", "file", "anchor", "operator", "original", "faulty", "check", "status", "note"]

# Row k of the table is drawn from its own stream, seeded with SEED, k and a retry
# count, so a draw can be repeated on the commit it was made from.
SEED = 5417

# The fixed operator list of each kind of file
OPERATORS = {
    "rtl": ["invert_condition", "swap_equality", "off_by_one", "swap_operands", "swap_logic",
            "drop_reset"],
    "pins": ["change_bank", "change_io_type", "change_frequency"],
    "clocks": ["change_frequency"],
}

# Cheapest check that must catch a fault in each file
UNIT_CHECKS = {
    "rtl/color/linearize.sv": "unit:color:linearize",
    "rtl/color/stats.sv": "unit:color:stats",
    "rtl/color/tone.sv": "unit:color:tone",
    "rtl/color/gamut.sv": "unit:color:gamut",
    "rtl/video/vin_decode.sv": "unit:video:test_decode",
    "rtl/video/vin_regs.sv": "unit:video:test_lock",
    "rtl/video/vin_fifo.sv": "unit:video:test_lock",
    "rtl/video/vin_lock.sv": "unit:video:test_lock",
    "rtl/video/video_input.sv": "unit:video:test_lock",
    "rtl/video/ref_timing.sv": "unit:video:test_output",
    "rtl/video/proc_raster.sv": "unit:video:test_output",
    "rtl/video/video_output.sv": "unit:video:test_output",
}
UNIT_FOLDERS = {"rtl/sdram/": "unit:sdram:test", "rtl/host/": "unit:host:test",
                "rtl/base/": "unit:base:run"}

USED_BANKS = ["0", "1", "2", "3", "6", "7"]
OTHER_STANDARD = {"LVCMOS18": "LVCMOS33", "LVCMOS33": "LVCMOS18"}


def normalize(line):
    return " ".join(line.split())


# Files are read from the commit, never from the working tree, so a draw does not
# depend on uncommitted edits.
REVISION = "HEAD"

# With a base revision, only lines that it does not hold are drawn, which aims a draw
# at the logic added since then.
NEW_SINCE = None


def committed(name, revision=None):
    revision = revision or REVISION
    result = subprocess.run(["git", "show", "%s:%s" % (revision, name)], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("draw: %s is not in %s" % (name, revision))
    return result.stdout


def earlier_lines(name):
    listed = subprocess.run(["git", "cat-file", "-e", "%s:%s" % (NEW_SINCE, name)], cwd=ROOT,
                            capture_output=True)
    if listed.returncode != 0:
        return set()
    return {normalize(line) for line in committed(name, NEW_SINCE).split("\n")}


def design_files():
    listed = committed("rtl/top/files.f").split()
    return [name for name in listed if "/tests/" not in name and "/stubs/" not in name]


def rtl_check(name, operator):
    if operator == "drop_reset":
        return "fourstate"
    if name in UNIT_CHECKS:
        return UNIT_CHECKS[name]
    for folder, check in UNIT_FOLDERS.items():
        if name.startswith(folder):
            return check
    return "tb"


# RTL operators
# Each returns the (original, faulty) fragment pairs it can make on one line. A
# fragment must occur exactly once in its line, so that applying it is unambiguous.

OPERAND = r"[A-Za-z_][\w.]*(?:\[[^\]\[]*\])?"
LEFT = r"(?<![\w.\]'$])"
RIGHT = r"(?![\w\[(.'])"


def matching_paren(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "(":
            depth += 1
        elif text[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    return None


def sites_invert_condition(code):
    sites = []
    for match in re.finditer(r"\bif \(", code):
        close = matching_paren(code, match.end() - 1)
        if close is None:
            continue
        condition = code[match.end():close]
        if re.search(r"\brst\b|reset", condition):
            continue
        sites.append((code[match.start():close + 1], "if (!(%s))" % condition))
    return sites


def sites_swap_equality(code):
    sites = []
    for match in re.finditer(LEFT + r"(%s) (==|!=) (%s)" % (OPERAND, OPERAND) + RIGHT, code):
        other = "!=" if match.group(2) == "==" else "=="
        sites.append((match.group(0), "%s %s %s" % (match.group(1), other, match.group(3))))
    return sites


def literal_plus_one(text):
    sized = re.fullmatch(r"(\d+)'([dhb])([0-9a-fA-F_]+)", text)
    if sized:
        width, base, digits = int(sized.group(1)), sized.group(2), sized.group(3).replace("_", "")
        radix = {"d": 10, "h": 16, "b": 2}[base]
        value = int(digits, radix)
        value = value + 1 if value + 1 < (1 << width) else value - 1
        digits = {"d": str(value), "h": format(value, "x"), "b": format(value, "b")}[base]
        return "%d'%s%s" % (width, base, digits)
    return str(int(text) + 1)


def sites_off_by_one(code):
    if re.match(r"\s*(input|output|inout|typedef|parameter)\b", code):
        return []
    sites = []
    for match in re.finditer(r"(?<![\w'$.])(\d+'[dhb][0-9a-fA-F_]+|\d+)(?![\w'.])", code):
        before = code[:match.start()]
        if before.count("[") != before.count("]") or before.count("{") != before.count("}"):
            continue
        start = max(0, match.start() - 12)
        context = code[start:match.end()]
        faulty = context[:match.start() - start] + literal_plus_one(match.group(1))
        sites.append((context, faulty))
    return sites


def sites_swap_operands(code):
    sites = []
    for match in re.finditer(LEFT + r"(%s) (-|<|>|>=) (%s)" % (OPERAND, OPERAND) + RIGHT, code):
        if match.group(2) == "<" and code[match.end():].lstrip().startswith("="):
            continue
        sites.append((match.group(0), "%s %s %s" % (match.group(3), match.group(2), match.group(1))))
    return sites


def sites_swap_logic(code):
    sites = []
    swap = {"&&": "||", "||": "&&", "&": "|", "|": "&"}
    for match in re.finditer(LEFT + r"(%s) (&&|\|\||&|\|) (%s)" % (OPERAND, OPERAND) + RIGHT, code):
        sites.append((match.group(0), "%s %s %s" % (match.group(1), swap[match.group(2)], match.group(3))))
    return sites


RTL_SITES = {
    "invert_condition": sites_invert_condition,
    "swap_equality": sites_swap_equality,
    "off_by_one": sites_off_by_one,
    "swap_operands": sites_swap_operands,
    "swap_logic": sites_swap_logic,
}


def reset_branch_lines(lines):
    """Line numbers of single assignments inside an 'if (rst) begin' block of two or more."""
    found = set()
    i = 0
    while i < len(lines):
        if re.search(r"\bif \((rst|\w+_rst|reset)\) begin\s*$", lines[i]):
            body = []
            j = i + 1
            while j < len(lines) and not re.match(r"\s*end\b", lines[j]):
                body.append(j)
                j += 1
            statements = [k for k in body if re.fullmatch(r"\s*[\w.\[\]]+\s*<=\s*[^;]+;\s*", lines[k])]
            if len(statements) >= 2 and len(statements) == len([k for k in body if lines[k].strip()]):
                found.update(statements)
            i = j
        i += 1
    return found


def code_lines(text):
    """Source lines with comments removed, and None for lines that are not design code."""
    result = []
    in_block = False
    conditional = 0
    for line in text.split("\n"):
        code = line
        if in_block:
            if "*/" not in code:
                result.append(None)
                continue
            code = code.split("*/", 1)[1]
            in_block = False
        code = re.sub(r"/\*.*?\*/", "", code)
        if "/*" in code:
            code = code.split("/*", 1)[0]
            in_block = True
        code = code.split("//", 1)[0]

        # Conditional regions differ between simulation and synthesis, so they are left out.
        if re.match(r"\s*`(ifdef|ifndef)\b", code):
            conditional += 1
        elif re.match(r"\s*`endif\b", code):
            conditional -= 1
            result.append(None)
            continue
        if conditional or not code.strip() or code.strip().startswith("`"):
            result.append(None)
            continue
        result.append(code.rstrip())
    return result


def rtl_candidates():
    candidates = []
    for name in design_files():
        text = committed(name)
        raw = text.split("\n")
        code = code_lines(text)
        counts = {}
        for line in raw:
            counts[normalize(line)] = counts.get(normalize(line), 0) + 1
        resets = reset_branch_lines(raw)
        earlier = earlier_lines(name) if NEW_SINCE else set()
        for number, line in enumerate(code):
            if line is None or counts[normalize(raw[number])] != 1 or normalize(raw[number]) in earlier:
                continue
            options = []
            for operator in OPERATORS["rtl"]:
                if operator not in RTL_SITES:
                    continue
                sites = [s for s in RTL_SITES[operator](line) if raw[number].count(s[0]) == 1]
                if sites:
                    options.append((operator, sites))
            if number in resets and "drop_reset" in OPERATORS["rtl"]:
                options.append(("drop_reset", [(raw[number].strip(), "")]))
            if options:
                candidates.append((name, number, raw[number], options))
    return candidates


# Constraint operators
def csv_candidates(name, kind):
    lines = committed(name).split("\n")
    header = lines[0].split(",")
    candidates = []
    for number, line in enumerate(lines[1:], start=1):
        if not line.strip():
            continue
        fields = dict(zip(header, line.split(",")))
        options = []
        if kind == "pins":
            bank = fields["bank"]
            others = [b for b in USED_BANKS if b != bank]
            options.append(("change_bank", [("bank", b) for b in others]))
            options.append(("change_io_type", [("io_type", OTHER_STANDARD[fields["io_type"]])]))
            if fields["frequency_mhz"]:
                options.append(("change_frequency", [("frequency_mhz", "150")]))
        else:
            options.append(("change_frequency", [("frequency_mhz", "150")]))
        options = [option for option in options if option[0] in OPERATORS[kind]]
        candidates.append((name, number, line, header, options))
    return candidates


def table_check(operator):
    return "pins" if operator in ("change_bank", "change_io_type") else "timing"


def draw_one(rng, kind, check=None):
    if kind == "rtl":
        candidates = rtl_candidates()

        # A draw for one check keeps only the lines and operators that it judges.
        if check:
            candidates = [(name, number, line, [(operator, sites) for operator, sites in options
                                                if rtl_check(name, operator) == check])
                          for name, number, line, options in candidates]
            candidates = [candidate for candidate in candidates if candidate[3]]
            if not candidates:
                sys.exit("draw: no line is judged by %s" % check)
        if not candidates:
            sys.exit("draw: no candidate line")
        name, number, line, options = rng.choice(candidates)
        operator, sites = rng.choice(options)
        original, faulty = rng.choice(sites)
        check = rtl_check(name, operator)
    else:
        sources = [("pins/pins.csv", "pins"), ("flow/clocks.csv", "clocks")]
        candidates = [c for name, source in sources for c in csv_candidates(name, source)]
        if check:
            candidates = [(name, number, line, header, [(operator, sites) for operator, sites in options
                                                        if table_check(operator) == check])
                          for name, number, line, header, options in candidates]
            candidates = [candidate for candidate in candidates if candidate[4]]
            if not candidates:
                sys.exit("draw: no table row is judged by %s" % check)
        # A table row is found by its first field, so edits elsewhere in the row keep it.
        name, number, line, header, options = rng.choice(candidates)
        operator, sites = rng.choice(options)
        column, value = rng.choice(sites)
        fields = dict(zip(header, line.split(",")))
        line = fields[header[0]]
        original, faulty = "%s=%s" % (column, fields[column]), "%s=%s" % (column, value)
        check = table_check(operator)
    return {"file": name, "anchor": normalize(line), "operator": operator,
            "original": original, "faulty": faulty, "check": check, "status": "active",
            "note": "line %d when drawn" % (number + 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=int, default=0, help="RTL faults to add")
    parser.add_argument("--constraints", type=int, default=0,
                        help="faults to add in the pin table and the clock table")
    parser.add_argument("--check", help="draw only the faults that this check judges")
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--revision", default="HEAD", help="commit whose files are drawn from")
    parser.add_argument("--new-since", help="draw only RTL lines that this earlier commit does not hold")
    parser.add_argument("--dry-run", action="store_true", help="print the rows, do not write")
    args = parser.parse_args()

    global REVISION, NEW_SINCE
    REVISION = args.revision
    NEW_SINCE = args.new_since
    table = pathlib.Path(args.table)
    rows = []
    if table.exists():
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle))
    numbers = [int(row["id"][1:]) for row in rows]
    next_number = max(numbers, default=0) + 1
    known = {(row["file"], row["anchor"], row["original"], row["faulty"]) for row in rows}

    added = []
    for kind in ["rtl"] * args.rtl + ["constraints"] * args.constraints:
        # Draw index k uses its own stream, and a repeat of an existing fault draws again.
        attempt = 0
        while True:
            rng = random.Random("%d:%d:%d" % (SEED, len(rows) + len(added), attempt))
            row = draw_one(rng, kind, args.check)
            key = (row["file"], row["anchor"], row["original"], row["faulty"])
            if key not in known:
                break
            attempt += 1
        known.add(key)
        row["id"] = "F%03d" % next_number
        next_number += 1
        added.append(row)

    for row in added:
        print("%s %s %s %s: %s -> %s [%s]" % (row["id"], row["file"], row["note"], row["operator"],
                                                row["original"], row["faulty"], row["check"]))
    if args.dry_run:
        return

    write_header = not table.exists()
    with open(table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if write_header:
            writer.writeheader()
        for row in added:
            writer.writerow(row)


if __name__ == "__main__":
    main()
