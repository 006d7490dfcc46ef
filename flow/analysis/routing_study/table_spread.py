#!/usr/bin/env python3
"""Spread of each channel's horizontal residual tables and timing-code decoder cells, from placement_dump.py files."""

import re
import statistics
import sys

for item in sys.argv[1:]:
    seed, _, path = item.partition("=")
    tables, decoder = {}, {}
    with open(path) as handle:
        for line in handle:
            name, kind, x, y, _ = line.split()
            match = re.match(r"channel\[(\d)\]\.path\.", name)
            if not match:
                continue
            channel = int(match.group(1))
            if kind == "DP16KD" and ".u_horizontal.u_tables.phi_table" in name:
                tables.setdefault(channel, []).append((int(x), int(y)))
            if ".video_in.decode." in name:
                decoder.setdefault(channel, []).append(int(y))
    spans = []
    for channel in range(4):
        xs = [x for x, _ in tables[channel]]
        ys = [y for _, y in tables[channel]]
        spans.append(max(xs) - min(xs) + max(ys) - min(ys))
    rows = [statistics.pstdev(decoder[channel]) for channel in range(4)]
    print(f"seed {seed}: residual table half-perimeters {spans} (sum {sum(spans)}), "
          f"decoder row deviation " + ", ".join(f"{r:.1f}" for r in rows))
