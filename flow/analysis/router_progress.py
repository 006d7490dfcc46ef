#!/usr/bin/env python3
"""Sort router1 runs by how they progressed, from the status lines of nextpnr logs."""

import argparse
import re
import sys

STATUS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+")
parser.add_argument("--flat", type=int, default=3,
                    help="status lines in a row without fewer arcs left that make a stall")
args = parser.parse_args()

print("| Log | Iterations | Arcs left | Router time (s) | Stall at the start | Seconds per 1,000 at the end "
      "| Longest time without a new lowest count (s) | Outcome |")
print("|---|---|---|---|---|---|---|---|")
failed = False
for path in args.logs:
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"| {path} | {error.strerror} | | | | | | |")
        failed = True
        continue
    lines = [tuple(float(v) for v in match.groups()) for match in map(STATUS.match, text.splitlines()) if match]
    if not lines:
        print(f"| {path} | no router status lines | | | | | | |")
        failed = True
        continue

    # A stall at the start: the arc count stays put while nearly every arc needs a ripup
    start = 0
    for index, line in enumerate(lines):
        if index and line[5] < lines[index - 1][5] - 100:
            break
        if line[3] > 0.8 * (line[3] + line[4]):
            start += 1
    stalled = start >= args.flat
    escape = next((line for index, line in enumerate(lines) if index and line[5] < lines[0][5] - 1000), None)
    if stalled:
        at_start = f"yes, {start} lines" + (f", left it at iteration {escape[0]:.0f} ({escape[7]:.0f} s)" if escape else "")
    else:
        at_start = "no"

    # The measure of router_watch.py's stall rule
    lowest, since, longest = lines[0][5], lines[0][7], 0.0
    for line in lines[1:]:
        if line[5] < lowest:
            longest = max(longest, line[7] - since)
            lowest, since = line[5], line[7]
    longest = max(longest, lines[-1][7] - since)

    last = lines[-1]
    outcome = "routed" if "Routing complete" in text else "stopped"
    print(f"| {path} | {last[0]:.0f} | {last[5]:.0f} | {last[7]:.0f} | {at_start} | {last[6]:.1f} | {longest:.0f} "
          f"| {outcome} |")

sys.exit(1 if failed else 0)
