#!/usr/bin/env python3
"""Routes beyond the first of each arc for groups of nets (resets, register bus, tables, decoder, constants), from a --debug-router log."""

import re
import sys
from collections import Counter

ARC = re.compile(r"^Routing arc (\d+) on net (.+) \(\d+ arcs total\):")
GROUPS = [
    ("reset nets", re.compile(r"(^|\.)(\w*_)?rst(_common)?(\[\d+\])?$")),
    ("register bus (proc_registers)", re.compile(r"^proc_registers\.")),
    ("residual tables (u_horizontal.u_tables)", re.compile(r"u_horizontal\.u_tables\.")),
    ("timing-code decoders (video_in.decode)", re.compile(r"video_in\.decode\.")),
    ("constant nets", re.compile(r"^\$PACKER_(VCC|GND)_NET$|\$local_net_")),
]

seen = set()
first = Counter()
again = Counter()
nets = {}
with open(sys.argv[1], errors="replace") as handle:
    for line in handle:
        match = ARC.match(line)
        if not match:
            continue
        net = match.group(2)
        group = nets.get(net)
        if group is None:
            group = nets[net] = next((name for name, pattern in GROUPS if pattern.search(net)), "all other nets")
        key = (net, match.group(1))
        if key in seen:
            again[group] += 1
        else:
            seen.add(key)
            first[group] += 1

total = sum(again.values())
print("| Nets | Nets routed | Arcs | Routes again | Share | Per arc |")
print("|---|---|---|---|---|---|")
for name in [g for g, _ in GROUPS] + ["all other nets"]:
    count = sum(1 for group in nets.values() if group == name)
    print(f"| {name} | {count:,} | {first[name]:,} | {again[name]:,} | {100 * again[name] / total:.1f}% | "
          f"{again[name] / max(first[name], 1):.2f} |")
print(f"| all | {len(nets):,} | {sum(first.values()):,} | {total:,} | 100% | {total / sum(first.values()):.2f} |")
