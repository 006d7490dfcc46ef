#!/usr/bin/env python3
"""Tally what router1 spends its iterations on, from a log written with --debug-router."""

import argparse
import re
import sys
from collections import Counter

ARC = re.compile(r"^Routing arc (\d+) on net (.+) \((\d+) arcs total\):")
RIPUP_WIRE = re.compile(r"^\s+ripup wire (\S+)")
RIPUP_NET = re.compile(r"^\s+ripup net (\S+)")
UNBIND = re.compile(r"^\s+unbind (\S+)$")
STATUS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|")

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--top", type=int, default=10)
parser.add_argument("--last", type=int, help="count only the last this many routes")
parser.add_argument("--window", type=int, default=4, help="tiles per side when ripped wires are counted by place")
args = parser.parse_args()

sequence = []
route_rips = []
arc_totals = {}
ripped_wires = Counter()
ripped_nets = Counter()
unbound = Counter()
current = None
status = []

try:
    handle = open(args.log, errors="replace")
except OSError as error:
    sys.exit(f"error: {error}")
with handle:
    for line in handle:
        match = ARC.match(line)
        if match:
            current = match.group(2)
            sequence.append((current, int(match.group(1))))
            route_rips.append([])
            arc_totals[current] = int(match.group(3))
            continue
        match = RIPUP_WIRE.match(line)
        if match:
            ripped_wires[(current, match.group(1))] += 1
            if route_rips:
                route_rips[-1].append(match.group(1))
            continue
        match = RIPUP_NET.match(line)
        if match:
            ripped_nets[(current, match.group(1))] += 1
            continue
        match = UNBIND.match(line)
        if match and current is not None:
            unbound[current] += 1
            continue
        match = STATUS.match(line)
        if match:
            status.append(tuple(int(value) for value in match.groups()))

if not sequence:
    sys.exit(f"error: no 'Routing arc' lines in {args.log}; was it run with --debug-router?")

window = sequence[-args.last:] if args.last else sequence
routed = Counter(net for net, _ in window)
distinct = {}
for net, arc in window:
    distinct.setdefault(net, set()).add(arc)
total = len(window)
print(f"Arcs routed: {len(sequence)}" + (f", of which the last {total} are counted" if args.last else ""))
if status:
    last = status[-1]
    print(f"Last status line: iteration {last[0]}, {last[1]} with ripup, {last[2]} without, {last[5]} arcs left")
print()
# The unbind lines are there only when the log was kept whole
torn = sum(unbound.values()) > 0
print("Nets by arcs routed")
print("  routed  share  distinct arcs of total" + ("  wires torn from own tree" if torn else "") + "  net")
for net, count in routed.most_common(args.top):
    line = f"  {count:6d}  {100 * count / total:4.1f}%  {len(distinct[net]):6d} of {arc_totals[net]:<6d}"
    if torn:
        line += f"            {unbound[net]:8d}"
    print(f"{line}  {net}")
print()
print("Wires ripped most often (net being routed, wire)")
for (net, wire), count in ripped_wires.most_common(args.top):
    print(f"  {count:6d}  {net}  {wire}")
if ripped_nets:
    print()
    print("Whole nets ripped (net being routed, victim)")
    for (net, victim), count in ripped_nets.most_common(args.top):
        print(f"  {count:6d}  {net}  {victim}")

# Where the ripped wires of the counted routes lie
place = Counter()
for wires in (route_rips[-args.last:] if args.last else route_rips):
    for wire in wires:
        match = re.match(r"X(\d+)/Y(\d+)/", wire)
        if match:
            place[(int(match.group(1)) // args.window * args.window,
                   int(match.group(2)) // args.window * args.window)] += 1
if place:
    ripped = sum(place.values())
    print()
    print(f"Ripped wires by {args.window} x {args.window} tile window ({ripped} in all)")
    for (x, y), count in place.most_common(args.top):
        print(f"  {count:6d}  {100 * count / ripped:4.1f}%  X{x} Y{y}")
    rows = Counter()
    for (x, y), count in place.items():
        rows[y] += count
    print("  by window row: " + ", ".join(f"Y{y} {100 * n / ripped:.0f}%" for y, n in rows.most_common(6)))
