#!/usr/bin/env python3
"""Merges the coverage files of a testbench run and prints the line coverage of the RTL."""
import argparse
import collections
import glob
import os
import subprocess
import sys

TARGET = 90.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--root", required=True)
    args = parser.parse_args()

    data = sorted(glob.glob(os.path.join(args.build, "coverage", "*.dat")))
    if not data:
        print("FAIL coverage: no coverage files in", os.path.join(args.build, "coverage"))
        return 1
    info = os.path.join(args.build, "coverage", "merged.info")
    subprocess.run(["verilator_coverage", "--write-info", info] + data, check=True)

    # Lines per RTL file from the lcov records
    lines = collections.defaultdict(dict)
    current = None
    rtl = os.path.join(os.path.abspath(args.root), "rtl") + os.sep
    with open(info) as f:
        for record in f:
            record = record.strip()
            if record.startswith("SF:"):
                path = os.path.abspath(os.path.join(args.root, record[3:]))
                current = path if path.startswith(rtl) else None
            elif record.startswith("DA:") and current:
                number, hits = record[3:].split(",")[:2]
                lines[current][int(number)] = max(lines[current].get(int(number), 0), int(hits))

    if not lines:
        print("FAIL coverage: no RTL lines in", info)
        return 1
    total = sum(len(v) for v in lines.values())
    hit = sum(1 for v in lines.values() for h in v.values() if h > 0)
    print(f"{'File':48} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    for path in sorted(lines):
        n = len(lines[path])
        h = sum(1 for x in lines[path].values() if x > 0)
        print(f"{os.path.relpath(path, args.root):48} {n:6} {h:6} {100.0 * h / n:6.1f}%")
    percent = 100.0 * hit / total
    print(f"{'RTL total':48} {total:6} {hit:6} {percent:6.1f}%")
    verdict = "PASS" if percent >= TARGET else "FAIL"
    print(f"{verdict} coverage: {percent:.1f}% of RTL lines against the {TARGET:.0f}% target")
    return 0 if percent >= TARGET else 1


if __name__ == "__main__":
    sys.exit(main())
