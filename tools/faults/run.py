#!/usr/bin/env python3
"""Plant each fault of faults.csv in a copy of the tree and expect its check to fail."""

import argparse
import concurrent.futures
import csv
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "tools" / "faults" / "faults.csv"

# Checks that need place and route run only with --set full
SLOW_CHECKS = {"timing"}
# A top-level testbench check builds the whole design first, which took more than 1,800 s
# beside the release's seeds and coverage build
TIMEOUT = {"timing": 7200, "tb": 3600, "pack": 1800}
DEFAULT_TIMEOUT = 900

BUILD_COMMAND = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "rtl/top/lint.vlt", "-f", "rtl/top/files.f", "--top-module", "itm_top"]

UNIT_VARIABLES = {"color": ("rtl/color/tests", "BUILD_DIR"), "video": ("rtl/video", "BUILD_DIR"),
                  "sdram": ("rtl/sdram/tests", "BUILD"), "host": ("rtl/host/tests", "OUT"),
                  "base": ("rtl/base/tests", "BUILD_DIR")}


class FaultError(Exception):
    pass


def normalize(line):
    return " ".join(line.split())


def check_commands(check, build):
    """The commands of one named check, run from the root of a tree."""
    kind, _, detail = check.partition(":")
    if kind == "pins" and not detail:
        return [["make", "-C", "pins", "check-table"]]
    if kind == "lint" and not detail:
        return [["make", "-C", "rtl/top", "lint"]]
    if kind == "fourstate" and not detail:
        return [["make", "-C", "sim", "fourstate", "BUILD=%s" % (build / "sim")]]
    if kind == "pack" and not detail:
        return [["make", "-C", "flow", "pack", "BUILD=%s" % (build / "flow")]]
    if kind == "timing" and not detail:
        return [["make", "-C", "flow", "pnr", "BUILD=%s" % (build / "flow")]]
    if kind == "tb":
        tb_build = build / "tb"
        if not detail:
            return [["make", "-C", "tb", "test", "BUILD_DIR=%s" % tb_build, "JOBS=2"]]
        return [["make", "-C", "tb", "BUILD_DIR=%s" % tb_build, "JOBS=2",
                 str(tb_build / "phase0" / "Vtb_top")],
                ["python3", "tb/run_tests.py", "--build", str(tb_build), "--jobs", "2",
                 "--only"] + detail.split("+")]
    if kind == "unit":
        unit, _, target = detail.partition(":")
        if unit not in UNIT_VARIABLES or not target:
            raise FaultError("unknown check %s" % check)
        folder, variable = UNIT_VARIABLES[unit]
        return [["make", "-C", folder, "%s=%s" % (variable, build / unit), target]]
    raise FaultError("unknown check %s" % check)


def copy_tree(destination, from_head=False):
    if destination.exists():
        shutil.rmtree(destination)

    # The committed tree, for a checkout whose working files are in flux
    if from_head:
        destination.mkdir(parents=True)
        archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, capture_output=True, check=True)
        subprocess.run(["tar", "-x", "-C", str(destination)], input=archive.stdout, check=True)
        return

    listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True,
                            check=True).stdout.decode().split("\0")
    for name in filter(None, listed):
        source = ROOT / name
        if source.is_symlink() or not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def where_else(tree, anchor):
    hits = []
    for path in sorted(tree.rglob("*")):
        if path.is_file() and path.suffix in (".sv", ".svh", ".csv", ".v"):
            for line in path.read_text(errors="replace").split("\n"):
                if normalize(line) == anchor:
                    hits.append(str(path.relative_to(tree)))
                    break
    return hits


def apply_fault(tree, row):
    path = tree / row["file"]
    if not path.is_file():
        raise FaultError("%s is not in the tree" % row["file"])
    lines = path.read_text().split("\n")

    # Table rows are found by their first field, source lines by their whole text
    if row["file"].endswith(".csv"):
        header = lines[0].split(",")
        hits = [i for i, line in enumerate(lines[1:], start=1) if line.split(",")[0] == row["anchor"]]
    else:
        hits = [i for i, line in enumerate(lines) if normalize(line) == row["anchor"]]
    if not hits:
        others = where_else(tree, row["anchor"])
        raise FaultError("anchor not found in %s%s" % (
            row["file"], (", but it is in " + " ".join(others)) if others else ""))
    if len(hits) > 1:
        raise FaultError("anchor found %d times in %s" % (len(hits), row["file"]))
    number = hits[0]

    if row["file"].endswith(".csv"):
        column, _, value = row["original"].partition("=")
        faulty_column, _, faulty_value = row["faulty"].partition("=")
        if '"' in lines[number] or column not in header or faulty_column != column:
            raise FaultError("cannot apply %s to %s" % (row["faulty"], row["file"]))
        fields = lines[number].split(",")
        index = header.index(column)
        if fields[index] != value:
            raise FaultError("%s of %s is %s, the table expects %s" % (
                column, row["anchor"], fields[index], value))
        fields[index] = faulty_value
        lines[number] = ",".join(fields)
    else:
        count = lines[number].count(row["original"])
        if count != 1:
            raise FaultError("original text found %d times in the anchored line" % count)
        lines[number] = lines[number].replace(row["original"], row["faulty"])

    path.write_text("\n".join(lines))
    return number + 1


def run_commands(commands, tree, log_path, timeout):
    """Runs the commands in turn and returns (passed, timed_out, seconds)."""
    start = time.time()
    with open(log_path, "w") as log:
        for command in commands:
            log.write("$ %s\n" % " ".join(command))
            log.flush()
            try:
                result = subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=max(1, timeout - (time.time() - start)))
            except subprocess.TimeoutExpired:
                log.write("\nrun.py: time-out after %d s\n" % timeout)
                return False, True, time.time() - start
            if result.returncode != 0:
                log.write("\nrun.py: exit status %d\n" % result.returncode)
                return False, False, time.time() - start
    return True, False, time.time() - start


# Lines that report a failure. A count only counts when it is not zero, because a
# passing testbench also prints "0 mismatches" or "0 failed".
VERDICT = re.compile(r"^(?:\S+: )?FAIL\b")
FAILING = re.compile(r"\bFAIL(?:ED|S)?\b|%Error|\bERROR\b|\b(?:[A-Z]\w*)?Error\b|\berror:"
                     r"|Assertion failed|\bmismatch\b(?!es)|table says"
                     r"|(?<!of )\b[1-9]\d* (?:of \d+ )?(?:[a-z]+ )?(?:mismatch(?:es)?|failures?|errors?|failed)\b")
MAKE_NOISE = re.compile(r"^make(?:\[\d+\])?: (?:Entering|Leaving|Nothing)|^make -")


def reason(log_path):
    """The first line of a log that reports a failure, a check's own FAIL verdict first."""
    lines = [line.strip() for line in log_path.read_text(errors="replace").split("\n") if line.strip()]
    lines = [line for line in lines if not line.startswith(("$ ", "run.py:")) and not MAKE_NOISE.search(line)]
    for pattern in (VERDICT, FAILING):
        matches = [line for line in lines if pattern.search(line)]
        if matches:
            return matches[0][:160]
    if not lines:
        return "empty log"
    return ("no line reports a failure, the log ends: " + " / ".join(lines[-2:]))[:200]


def run_baseline(check, build):
    tree = build / "baseline" / "tree"
    folder = build / "baseline" / check.replace(":", "_").replace("+", "_")
    folder.mkdir(parents=True, exist_ok=True)
    commands = check_commands(check, folder)
    log_path = folder / "check.log"
    passed, timed_out, seconds = run_commands(commands, tree, log_path,
                                              TIMEOUT.get(check.split(":")[0], DEFAULT_TIMEOUT))
    return check, passed, timed_out, seconds, log_path


def run_fault(row, build, from_head):
    folder = build / row["id"]
    tree = folder / "tree"
    copy_tree(tree, from_head)
    log_path = folder / "check.log"
    try:
        commands = check_commands(row["check"], folder)
        line = apply_fault(tree, row)
    except FaultError as error:
        return row, "not applied", 0.0, str(error)

    # A fault that breaks elaboration is not a bug the checks should find.
    if row["file"].startswith("rtl/"):
        build_log = folder / "build.log"
        built, _, _ = run_commands([BUILD_COMMAND], tree, build_log, DEFAULT_TIMEOUT)
        if not built:
            return row, "does not build", 0.0, reason(build_log)

    # A check that ran out of time has not shown anything, so the run fails.
    passed, timed_out, seconds = run_commands(commands, tree, log_path,
                                              TIMEOUT.get(row["check"].split(":")[0], DEFAULT_TIMEOUT))
    if passed:
        return row, "ESCAPED", seconds, "check passed with the fault at line %d" % line
    if timed_out:
        return row, "timed out", seconds, "no verdict within %d s" % TIMEOUT.get(
            row["check"].split(":")[0], DEFAULT_TIMEOUT)
    return row, "caught", seconds, reason(log_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--build", default=str(ROOT / "build" / "faults"))
    parser.add_argument("--set", choices=["short", "full"], default="short",
                        help="short leaves out the checks that need place and route")
    parser.add_argument("--only", nargs="*", help="fault ids to run")
    parser.add_argument("--jobs", type=int, default=1, help="faults run side by side")
    parser.add_argument("--anchors", action="store_true",
                        help="only apply every row, equivalent and full-set ones too, and run no check")
    parser.add_argument("--from-head", action="store_true",
                        help="copy the committed tree instead of the working files")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("run: %s has no rows" % args.table)

    # Table sanity
    columns = ["id", "file", "anchor", "operator", "original", "faulty", "check", "status", "note"]
    if list(rows[0].keys()) != columns:
        sys.exit("run: %s columns are %s, expected %s" % (args.table, ",".join(rows[0].keys()),
                                                          ",".join(columns)))
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        sys.exit("run: repeated fault id in %s" % args.table)
    for row in rows:
        if row["status"] not in ("active", "equivalent") or not row["anchor"] or not row["original"]:
            sys.exit("run: row %s is incomplete or has an unknown status" % row["id"])

    # Anchors only
    # Each row is applied to a fresh copy of its file, so rows on one file can't meet.
    if args.anchors:
        tree = build / "anchors"
        copy_tree(tree, args.from_head)
        lost = 0
        for row in rows:
            original = (tree / row["file"]).read_bytes() if (tree / row["file"]).is_file() else None
            try:
                line = apply_fault(tree, row)
                print("%s applied at %s:%d" % (row["id"], row["file"], line))
            except FaultError as error:
                print("%s not applied: %s" % (row["id"], error))
                lost += 1
            if original is not None:
                (tree / row["file"]).write_bytes(original)
        print("run: %d of %d rows applied" % (len(rows) - lost, len(rows)))
        return 1 if lost else 0

    # Selection
    skipped = []
    selected = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["status"] != "active":
            skipped.append((row, row["status"]))
        elif args.set == "short" and row["check"].split(":")[0] in SLOW_CHECKS:
            skipped.append((row, "full set only"))
        else:
            selected.append(row)
    if args.only and len(selected) + len(skipped) != len(args.only):
        sys.exit("run: unknown fault id in --only")
    if not selected:
        sys.exit("run: no fault selected")

    # Every check must pass on the unmodified tree, or its faults prove nothing.
    copy_tree(build / "baseline" / "tree", args.from_head)
    checks = sorted({row["check"] for row in selected})
    baseline = {}
    try:
        for check in checks:
            check_commands(check, build)
    except FaultError as error:
        sys.exit("run: %s" % error)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for check, passed, timed_out, seconds, log_path in pool.map(lambda c: run_baseline(c, build), checks):
            baseline[check] = passed
            state = "passes" if passed else ("timed out" if timed_out else "FAILS")
            print("baseline %-24s %s (%.0f s)%s" % (check, state, seconds,
                                                    "" if passed else ": " + reason(log_path)), flush=True)

    # Faults
    results = []
    runnable = [row for row in selected if baseline[row["check"]]]
    for row in selected:
        if not baseline[row["check"]]:
            results.append((row, "not judged", 0.0, "baseline of %s fails" % row["check"]))
            print("%s %-14s %-22s %-16s        %s" % (row["id"], "not judged", row["check"], row["operator"],
                                                      results[-1][3]), flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda r: run_fault(r, build, args.from_head), runnable):
            row, verdict, seconds, why = result
            print("%s %-14s %-22s %-16s %5.0f s  %s" % (row["id"], verdict, row["check"], row["operator"],
                                                         seconds, why), flush=True)
            results.append(result)
    for row, why in skipped:
        print("%s %-14s %-22s %-16s        %s" % (row["id"], "not run", row["check"], row["operator"], why))

    # Report
    results.sort(key=lambda result: result[0]["id"])
    report = build / "report.md"
    with open(report, "w") as handle:
        handle.write("| Fault | File | Operator | Check | Verdict | Time | Evidence |\n")
        handle.write("|---|---|---|---|---|---|---|\n")
        for row, verdict, seconds, why in results:
            handle.write("| %s | %s | %s | %s | %s | %.0f s | %s |\n" % (
                row["id"], row["file"], row["operator"], row["check"], verdict, seconds,
                why.replace("|", "/")))
        for row, why in skipped:
            handle.write("| %s | %s | %s | %s | not run | | %s |\n" % (
                row["id"], row["file"], row["operator"], row["check"], why))

    bad = [result for result in results if result[1] != "caught"]
    print("run: %d of %d faults caught, report in %s" % (len(results) - len(bad), len(results), report))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
