#!/usr/bin/env python3
"""Table of the judged runs of several seeds."""

import argparse
import os
import re
import sys


def nextpnr_gate(folder):
    """Error text, or None, from the exit status that make pnr recorded."""
    path = os.path.join(folder, "nextpnr.status")
    if not os.path.exists(path):
        return "no nextpnr exit status"
    with open(path) as handle:
        status = handle.read().strip()
    if status != "0":
        return f"nextpnr exit status {status[:20] or 'empty'}"
    return None


def fifo_gate(folder):
    """Error text, or None, and the count of FIFO block RAMs inside their regions."""
    status_path = os.path.join(folder, "fifo_sites.status")
    table_path = os.path.join(folder, "fifo_sites.txt")
    if not os.path.exists(status_path) or not os.path.exists(table_path):
        return "FIFO-site check did not run", "-"
    with open(status_path) as handle:
        status = handle.read().strip()
    with open(table_path) as handle:
        table = handle.read()
    found = re.search(r"^FIFO block RAMs in their regions: (\d+) of (\d+)$", table, re.MULTILINE)
    if not found:
        return "FIFO-site table has no count", "-"
    inside, total = int(found.group(1)), int(found.group(2))
    outside = len(re.findall(r" OUTSIDE ", table))
    count = f"{inside} of {total}"
    if status != "0" or inside != total or outside or total == 0:
        return f"FIFO block RAMs in their regions {count} (check status {status[:20] or 'empty'})", count

    # Every channel's FIFO has its rows, as many as the others, and the rows make up the count
    rows = re.findall(r"^\S+\s+\S+\s+(?:in|OUTSIDE) channel(\d)_fifo$", table, re.MULTILINE)
    per_channel = [rows.count(str(channel)) for channel in range(4)]
    if len(set(per_channel)) != 1 or per_channel[0] == 0 or len(rows) != total:
        return f"FIFO-site rows per channel {'/'.join(map(str, per_channel))} do not make up {count}", count
    return None, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True, help="the committed seed")
    parser.add_argument("--without-fifo-sites", action="store_true",
                        help="the runs placed the FIFO block RAMs freely, so fifo_sites.txt is not judged")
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
                        f"{error.replace('|', '/')} | | | | |")
            continue

        if not os.path.exists(path):
            # Without a summary, the first error of the nextpnr log says why
            log = os.path.join(os.path.dirname(path), "nextpnr.log")
            error = "no summary and no nextpnr log"
            if os.path.exists(log):
                with open(log) as handle:
                    found = re.search(r"^ERROR: (.*)$", handle.read(), re.MULTILINE)
                error = f"nextpnr: {found.group(1)}" if found else "no summary"
            rows.append(f"| {seed}{' (committed)' if seed == args.committed else ''} | FAIL, {error} | | | | |")
            continue
        # The gates of make pnr after timing: the nextpnr exit status and the FIFO sites
        folder = os.path.dirname(path)
        gate_errors = [nextpnr_gate(folder)]
        sites = "not judged"
        if not args.without_fifo_sites:
            error, sites = fifo_gate(folder)
            gate_errors.append(error)
        gate_errors = [error for error in gate_errors if error]

        with open(path) as handle:
            text = handle.read()
        result = re.search(r"^Result: (\w+)", text, re.MULTILINE)
        loop = re.search(r"^Recursion loop slack: ([+-][\d.]+) ns", text, re.MULTILINE)
        hold = re.search(r"^Hold bound: worst ([+-][\d.]+) ns", text, re.MULTILINE)
        clocks = re.findall(r"^  (\S+)\s+([\d.]+) MHz of\s+([\d.]+) MHz", text, re.MULTILINE)
        margin = min(((float(a) / float(c) - 1) * 100, name) for name, a, c in clocks) if clocks else None
        state = result.group(1) if result else "unparsed"
        if gate_errors:
            state = ", ".join(["FAIL" if state == "PASS" else state] + gate_errors)
        if state == "PASS":
            passing.append(seed)
        rows.append(f"| {seed}{' (committed)' if seed == args.committed else ''} | {state.replace('|', '/')} "
                    f"| {f'{margin[0]:+.1f}% ({margin[1]})' if margin else '-'} "
                    f"| {loop.group(1) + ' ns' if loop else '-'} | {hold.group(1) + ' ns' if hold else '-'} "
                    f"| {sites} |")

    print("| Seed | Result | Smallest clock margin | Loop slack | Hold bound | FIFO sites |")
    print("|---|---|---|---|---|---|")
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
