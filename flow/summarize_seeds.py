#!/usr/bin/env python3
"""Table of the judged runs of several seeds."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True, help="the committed seed")
    parser.add_argument("summaries", nargs="+", help="timing_check summaries, one per seed, named seed<N>/timing.txt")
    args = parser.parse_args()

    rows, passing = [], []
    for path in args.summaries:
        seed = re.search(r"seed(\d+)", path).group(1)

        # A run that router_watch.py stopped, or could not watch, fails whatever else it wrote
        stall = os.path.join(os.path.dirname(path), "stall.txt")
        if os.path.exists(stall):
            with open(stall) as handle:
                line = handle.readline().strip()
            found = re.match(r"STALLED at iteration (\d+) with (\d+) arcs left, .*, limit (\d+) s$", line)
            if found:
                error = (f"router stalled at iteration {int(found.group(1)):,} with {int(found.group(2)):,} arcs left, "
                         f"no new lowest count for {int(found.group(3)):,} s")
            elif line.startswith("UNWATCHED "):
                error = "the stall rule could not read the log: " + line[len("UNWATCHED "):]
            else:
                error = f"unparsed stall record: {line[:120]}"
            rows.append(f"| {seed}{' (committed)' if seed == args.committed else ''} | FAIL, "
                        f"{error.replace('|', '/')} | | | |")
            continue

        if not os.path.exists(path):
            # Without a summary, the first error of the nextpnr log says why
            log = os.path.join(os.path.dirname(path), "nextpnr.log")
            error = "no summary and no nextpnr log"
            if os.path.exists(log):
                with open(log) as handle:
                    found = re.search(r"^ERROR: (.*)$", handle.read(), re.MULTILINE)
                error = f"nextpnr: {found.group(1)}" if found else "no summary"
            rows.append(f"| {seed}{' (committed)' if seed == args.committed else ''} | FAIL, {error} | | | |")
            continue
        with open(path) as handle:
            text = handle.read()
        result = re.search(r"^Result: (\w+)", text, re.MULTILINE)
        loop = re.search(r"^Recursion loop slack: ([+-][\d.]+) ns", text, re.MULTILINE)
        hold = re.search(r"^Hold bound: worst ([+-][\d.]+) ns", text, re.MULTILINE)
        clocks = re.findall(r"^  (\S+)\s+([\d.]+) MHz of\s+([\d.]+) MHz", text, re.MULTILINE)
        margin = min(((float(a) / float(c) - 1) * 100, name) for name, a, c in clocks) if clocks else None
        state = result.group(1) if result else "unparsed"
        if state == "PASS":
            passing.append(seed)
        rows.append(f"| {seed}{' (committed)' if seed == args.committed else ''} | {state} "
                    f"| {f'{margin[0]:+.1f}% ({margin[1]})' if margin else '-'} "
                    f"| {loop.group(1) + ' ns' if loop else '-'} | {hold.group(1) + ' ns' if hold else '-'} |")

    print("| Seed | Result | Smallest clock margin | Loop slack | Hold bound |")
    print("|---|---|---|---|---|")
    print("\n".join(rows))
    others = [seed for seed in passing if seed != args.committed]
    met = args.committed in passing and len(others) >= 1
    print(f"\nCommitted seed {'passes' if args.committed in passing else 'fails'}, "
          f"{len(others)} of {len(args.summaries) - 1} other seeds pass: {'met' if met else 'not met'}")
    # The product's bar: the committed seed and two others
    print(f"Committed seed and two others: {'met' if args.committed in passing and len(others) >= 2 else 'not met'}")
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
