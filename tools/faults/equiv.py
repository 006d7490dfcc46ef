#!/usr/bin/env python3
"""Prove that a planted fault changes no output of its module, by induction in yosys."""

import argparse
import csv
import pathlib
import re
import subprocess
import sys

import run

# The induction assumes every matched signal equal over this many clocks and proves
# them in the next one. Two clocks cover a register that is loaded in the first clock
# after reset while a reset state masks it.
DEPTH = 2

# Cells that end a combinational fan-out once resets are synchronous
FLOPS = "$dff,$dffe,$sdff,$sdffe,$sdffce,$dffsr,$dffsre,$aldff,$aldffe,$adff,$adffe"


def read_command(file_list, module):
    """read_slang as synthesis runs it. SYNTHESIS stays defined, so the simulation-only
    checks are left out, and a device primitive is a black box."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    return "read_slang -v %s/ecp5/cells_bb.v -f %s --top %s" % (datdir, file_list, module)


def module_of(lines, number):
    """Name of the module that holds line number (1-based)."""
    for line in reversed(lines[:number]):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            return match.group(1)
    raise run.FaultError("no module above line %d" % number)


def ports_of(lines, module):
    text = "\n".join(lines)
    start = re.search(r"\bmodule\s+%s\b" % module, text)
    header = text[start.end():text.index(");", start.end())]
    return set(re.findall(r"\b(?:input|output|inout)\b[^,;)]*?(\w+)\s*(?:,|$)", header, re.M))


def prove(row, tree, folder):
    """Returns (proved, reason)."""
    gold_lines = (tree / row["file"]).read_text().split("\n")

    # Gate copy of the faulted file, listed in place of the original
    gate_tree = folder / "gate"
    gate_file = gate_tree / row["file"]
    gate_file.parent.mkdir(parents=True, exist_ok=True)
    gate_file.write_text((tree / row["file"]).read_text())
    number = run.apply_fault(gate_tree, row)
    module = module_of(gold_lines, number)
    listed = (tree / "rtl" / "top" / "files.f").read_text().split()
    gold_list = folder / "gold.f"
    gate_list = folder / "gate.f"
    gold_list.write_text("\n".join(str(tree / name) for name in listed) + "\n")
    gate_list.write_text("\n".join(str(gate_file) if name == row["file"] else str(tree / name)
                                   for name in listed) + "\n")

    # The faulted register may differ while its readers are masked, so neither it nor
    # the logic that it feeds up to the next flip-flop gets an equality of its own.
    # Ports always keep theirs.
    target = re.match(r"\s*([A-Za-z_]\w*)\b[^=]*<?=", gold_lines[number - 1])
    ports = ports_of(gold_lines, module)
    names = []
    if target and target.group(1) not in ports:
        cone = folder / "cone.txt"
        cone_log = folder / "cone.log"
        result = subprocess.run(["yosys", "-q", "-l", str(cone_log), "-p", "; ".join([
            read_command(gold_list, module),
            "hierarchy -top %s" % module,
            "proc; flatten; memory; opt_clean; async2sync",
            "tee -q -o %s select -list w:%s %%co*:-%s w:* %%i" % (cone, target.group(1), FLOPS),
        ])], cwd=tree, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
            timeout=run.DEFAULT_TIMEOUT)
        if result.returncode != 0 or not cone.exists():
            raise run.FaultError("fan-out of %s not found, see %s" % (target.group(1), cone_log))
        for line in cone.read_text().split():
            name = line.split("/", 1)[-1]
            if name and not name.startswith("$") and name not in ports:
                names.append(name)
        if target.group(1) not in names:
            raise run.FaultError("%s is not a signal of %s" % (target.group(1), module))
    blacklist = folder / "blacklist.txt"
    blacklist.write_text("".join(name + "\n" for name in names))

    script = folder / "equiv.ys"
    script.write_text("\n".join([
        read_command(gold_list, module),
        "hierarchy -top %s" % module,
        "proc; flatten; memory; opt_clean",
        "hierarchy -top %s" % module,
        "rename %s gold" % module,
        "design -stash gold",
        read_command(gate_list, module),
        "hierarchy -top %s" % module,
        "proc; flatten; memory; opt_clean",
        "hierarchy -top %s" % module,
        "rename %s gate" % module,
        "design -copy-from gold -as gold gold",
        "async2sync",
        "equiv_make -blacklist %s gold gate equiv" % blacklist,
        "hierarchy -top equiv",
        "equiv_simple -seq %d" % DEPTH,
        "equiv_induct -seq %d" % DEPTH,
        "equiv_status -assert",
        "",
    ]))
    log = folder / "equiv.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=tree,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                            timeout=run.DEFAULT_TIMEOUT)
    text = log.read_text(errors="replace") if log.exists() else ""
    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if result.returncode == 0 and status and status.group(2) == "0" and int(status.group(1)) > 0 \
            and "Equivalence successfully proven" in text:
        return True, "%s proven equal in %s, %s not matched" % (
            status.group(1), module, ", ".join(sorted(names)) or "nothing")
    errors = [line for line in text.split("\n") if line.startswith("ERROR")]
    return False, errors[0] if errors else "yosys exit status %d" % result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(run.TABLE))
    parser.add_argument("--build", default=str(run.ROOT / "build" / "faults" / "equiv"))
    parser.add_argument("--only", nargs="*", help="fault ids, any status")
    parser.add_argument("--from-head", action="store_true",
                        help="copy the committed tree instead of the working files")
    args = parser.parse_args()

    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
        if len(rows) != len(args.only):
            sys.exit("equiv: unknown fault id in --only")
    else:
        rows = [row for row in rows if row["status"] == "equivalent"]
    rows = [row for row in rows if row["file"].startswith("rtl/")]
    if not rows:
        sys.exit("equiv: no RTL fault selected")

    build = pathlib.Path(args.build).resolve()
    tree = build / "tree"
    run.copy_tree(tree, args.from_head)
    failed = 0
    for row in rows:
        folder = build / row["id"]
        folder.mkdir(parents=True, exist_ok=True)
        try:
            proved, why = prove(row, tree, folder)
        except (run.FaultError, subprocess.TimeoutExpired) as error:
            proved, why = False, str(error)
        print("%s %-11s %s" % (row["id"], "equivalent" if proved else "NOT PROVEN", why), flush=True)
        failed += not proved
    print("equiv: %d of %d faults proven equivalent" % (len(rows) - failed, len(rows)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
