#!/usr/bin/env python3
"""Judge one routed run: clocks, hold, crossings, recursion loop and utilization."""

import argparse
import collections
import csv
import json
import os
import re
import sys

SPEED_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
ASYNC = "<async>"


# Clock net name to the clock table's name, filled by label_clocks
LABELS = {}


def clock_name(event):
    """'posedge $glbnet$vin0_clk$TRELLIS_IO_IN' -> 'vin0_clk'"""
    name = event.split(" ", 1)[-1].replace("$glbnet$", "")
    return LABELS.get(name, name)


def label_clocks(routed, clocks_path):
    """Name every clock net after its source, a PLL output of a wrapper or a pin.

    yosys keeps one of several aliases for a net, so the PLL output that is vout_clk
    in the top can reach nextpnr as target_clk[1]. The source is found instead from the
    wrapper file in the PLL cell's src attribute and from the output port.
    """
    module = next(iter(routed["modules"].values()))
    net_of_bit = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            net_of_bit.setdefault(bit, name)
    clocks = {}
    with open(clocks_path, newline="") as handle:
        for row in csv.DictReader(handle):
            clocks[row["clock"]] = {"mhz": float(row["frequency_mhz"]), "source": row["source"].split()}
    for label, entry in clocks.items():
        kind, what = entry["source"]
        if kind == "pin":
            LABELS[f"{what}$TRELLIS_IO_IN"] = label
            continue
        for cell in module["cells"].values():
            if cell["type"] == "EHXPLLL" and kind in cell.get("attributes", {}).get("src", ""):
                bits = cell["connections"].get(what, [])
                if bits and bits[0] in net_of_bit:
                    LABELS[net_of_bit[bits[0]]] = label
    return {label: entry["mhz"] for label, entry in clocks.items()}


# Timing database cell of each packed cell type, for its setup time
SETUP_CELL = {
    "TRELLIS_FF": "SLOGICB", "TRELLIS_COMB": "SLOGICB", "TRELLIS_RAMW": "SDPRAME",
    "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D", "IOLOGIC": "IOLOGIC", "SIOLOGIC": "IOLOGIC",
}


def load_speed_limits(path):
    """Largest hold time overall and largest setup time per timing database cell."""
    with open(path) as handle:
        cells = json.load(handle)
    hold, setup = [], collections.defaultdict(float)
    for key, entries in cells.items():
        for entry in entries:
            if entry.get("type") == "SetupHold":
                hold.append(max(entry["hold"]))
                prefix = key.split(":")[0]
                setup[prefix] = max(setup[prefix], max(entry["setup"]) / 1000.0)
    if not hold:
        sys.exit(f"timing_check: no clocked cells found in {path}")
    return max(hold) / 1000.0, dict(setup)


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def pll_outputs(routed):
    """For each PLL output net, its PLL and its edges in VCO cycles (first rising edge, divider)."""
    module = next(iter(routed["modules"].values()))
    names_by_bit = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names_by_bit[bit].append(name)
    outputs = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bits = cell["connections"].get(port, [])
            if not bits or not isinstance(bits[0], int):
                continue
            phase = parameter(cell, f"{port}_CPHASE") + parameter(cell, f"{port}_FPHASE") / 8.0
            for name in names_by_bit.get(bits[0], []):
                outputs[LABELS.get(name, name)] = (cell_name, phase, parameter(cell, f"{port}_DIV"))
    return outputs


def relation(launch, capture):
    """Setup and hold capture edges after a launch edge, in VCO cycles, for two outputs of one PLL.

    Each edge argument is (first rising edge, period). A falling-edge event has already been
    moved by half a period. The setup edge is the first capture edge after the launch
    edge, and the hold edge the last capture edge at or before it.
    """
    (launch_start, launch_period), (capture_start, capture_period) = launch, capture
    common = launch_period * capture_period
    setup, hold = None, None
    for k in range(int(common / launch_period) + 1):
        edge = launch_start + k * launch_period
        steps = (edge - capture_start) // capture_period
        last = capture_start + steps * capture_period
        if last > edge:
            last -= capture_period
        following = last + capture_period
        setup = following - edge if setup is None else min(setup, following - edge)
        hold = last - edge if hold is None else max(hold, last - edge)
    return setup, hold


def cells_from_source(routed, pattern):
    """Cells whose source location names the given file."""
    module = next(iter(routed["modules"].values()))
    return {name for name, cell in module["cells"].items()
            if pattern in cell.get("attributes", {}).get("src", "")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with detailed net timings")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--crossings", required=True, help="source files of synchronizer and reset cells")
    parser.add_argument("--loop", default="phi_table", help="name pattern of the recursion loop RAM cells")
    parser.add_argument("--loop-clock", default="proc_clk")
    parser.add_argument("--speed", default=SPEED_DATABASE)
    parser.add_argument("--output", help="summary file to write")
    args = parser.parse_args()

    for path in (args.report, args.log, args.routed, args.clocks, args.crossings, args.speed):
        if not os.path.exists(path):
            sys.exit(f"timing_check: {path} not found")

    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.log) as handle:
        log = handle.read()
    with open(args.routed) as handle:
        routed = json.load(handle)
    if "detailed_net_timings" not in report:
        sys.exit("timing_check: report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")

    hold_limit, setup_by_cell = load_speed_limits(args.speed)
    cell_types = {name: cell["type"] for name, cell in next(iter(routed["modules"].values()))["cells"].items()}

    def setup_of(cell):
        return setup_by_cell.get(SETUP_CELL.get(cell_types.get(cell), ""), max(setup_by_cell.values()))
    clocks = label_clocks(routed, args.clocks)
    with open(args.crossings, newline="") as handle:
        endpoint_sources = {row["kind"]: row["source"] for row in csv.DictReader(handle)}
    if set(endpoint_sources) != {"synchronizer", "reset"}:
        sys.exit(f"timing_check: {args.crossings} must name the synchronizer and reset sources")

    lines, failures = [], []

    def fail(message):
        failures.append(message)
        lines.append(f"FAIL {message}")

    # Clock frequencies
    lines.append("Clocks:")
    seen = set()
    for net, figures in sorted(report["fmax"].items()):
        name = clock_name(net)
        achieved, constraint = figures["achieved"], figures["constraint"]
        if name not in clocks:
            fail(f"clock {net} is not in the clock table (constraint {constraint:.2f} MHz)")
            continue
        label = name
        seen.add(label)
        if abs(constraint - clocks[name]) > 0.01:
            fail(f"clock {label} is constrained to {constraint:.2f} MHz, the table says {clocks[name]}")
        state = "PASS" if achieved >= constraint else "FAIL"
        lines.append(f"  {label:18s} {achieved:8.2f} MHz of {constraint:7.2f} MHz  {state}")
        if state == "FAIL":
            failures.append(f"clock {label} reaches {achieved:.2f} MHz of {constraint:.2f} MHz")
    for name in sorted(clocks):
        if name not in seen:
            lines.append(f"  {name:18s} no paths in this design")

    # nextpnr's own errors and hold report
    for match in re.finditer(r"^ERROR: (.*)$", log, re.MULTILINE):
        fail(f"nextpnr: {match.group(1)}")
    hold_lines = re.findall(r"(\d+) Hold/min time violations", log)
    lines.append(f"nextpnr hold violations reported: {sum(int(n) for n in hold_lines)}")
    if hold_lines and sum(int(n) for n in hold_lines):
        failures.append("nextpnr reports hold violations")

    # Endpoints by launch and capture clock
    periods = {clock_name(net): 1000.0 / figures["constraint"] for net, figures in report["fmax"].items()}

    # Two outputs of one PLL are related, and their edges follow from its dividers and phases
    outputs = pll_outputs(routed)
    relations = {}

    def related(launch, capture):
        key = (launch, capture)
        if key not in relations:
            relations[key] = None
            source, sink = clock_name(launch), clock_name(capture)
            if source in outputs and sink in outputs and outputs[source][0] == outputs[sink][0]:
                _, source_phase, source_divider = outputs[source]
                _, sink_phase, sink_divider = outputs[sink]
                if launch.startswith("negedge"):
                    source_phase += source_divider / 2.0
                if capture.startswith("negedge"):
                    sink_phase += sink_divider / 2.0
                if sink in periods:
                    vco = periods[sink] / sink_divider
                elif source in periods:
                    vco = periods[source] / source_divider
                else:
                    sys.exit(f"timing_check: no period known for {source} or {sink}")
                setup, hold = relation((source_phase, source_divider), (sink_phase, sink_divider))
                relations[key] = (setup * vco, hold * vco)
        return relations[key]
    synchronizers = cells_from_source(routed, endpoint_sources["synchronizer"])
    reset_chains = cells_from_source(routed, endpoint_sources["reset"])
    if not synchronizers or not reset_chains:
        fail("no synchronizer or reset synchronizer cells found by their source file")

    worst_hold = None
    visible_pairs = set()
    crossing_worst = {}
    unlisted = collections.Counter()
    unlisted_example = {}
    loop_worst = None

    for net in report["detailed_net_timings"]:
        launch = net["event"]
        for endpoint in net["endpoints"]:
            capture = endpoint["event"]
            if not capture or capture == ASYNC:
                continue
            low, high = endpoint["delay"]
            source, sink = clock_name(launch), clock_name(capture)
            key = (source, sink)
            visible_pairs.add((clock_name(launch) if launch != ASYNC else ASYNC, sink))

            if launch == ASYNC:
                if endpoint["cell"] not in reset_chains and endpoint["cell"] not in synchronizers:
                    unlisted[("<async>", sink)] += 1
                    unlisted_example.setdefault(("<async>", sink), f"{endpoint['cell']}.{endpoint['port']}")
                continue

            pair = related(launch, capture) if source != sink else None
            if source == sink or pair:
                slack = low - hold_limit - (pair[1] if pair else 0.0)
                if worst_hold is None or slack < worst_hold[0]:
                    worst_hold = (slack, f"{endpoint['cell']}.{endpoint['port']}", source, sink)

            if source != sink:
                if pair:
                    bound = pair[0] - setup_of(endpoint["cell"])
                elif endpoint["cell"] in synchronizers or endpoint["cell"] in reset_chains:
                    if source not in periods and sink not in periods:
                        sys.exit(f"timing_check: no period known for {source} or {sink}")
                    bound = min(periods.get(source, float("inf")), periods.get(sink, float("inf")))
                else:
                    unlisted[key] += 1
                    unlisted_example.setdefault(key, f"{endpoint['cell']}.{endpoint['port']}")
                    continue
                entry = crossing_worst.get(key)
                if entry is None or high > entry[0]:
                    crossing_worst[key] = (high, bound, f"{endpoint['cell']}.{endpoint['port']}")

            if args.loop in endpoint["cell"] and sink == args.loop_clock and source == sink:
                setup = setup_of(endpoint["cell"])
                slack = periods[sink] - high - setup
                if loop_worst is None or slack < loop_worst[0]:
                    loop_worst = (slack, high, setup, f"{endpoint['cell']}.{endpoint['port']}")

    # Every cross-clock pair that nextpnr reports must also be in the detailed timings,
    # which leave out nets launched by a clock without paths of its own.
    for path in report["critical_paths"]:
        if path["from"] == path["to"]:
            continue
        source = ASYNC if path["from"] == ASYNC else clock_name(path["from"])
        sink = clock_name(path["to"])
        if path["to"] == ASYNC or (source, sink) in visible_pairs:
            continue
        last = path["path"][-1]["to"]
        fail(f"crossing {source} -> {sink} is reported by nextpnr but has no endpoint in the detailed "
             f"timings, so it cannot be checked (worst path ends at {last['cell']}.{last['port']})")

    # Hold
    if worst_hold is None:
        fail("no register-to-register endpoint found for the hold bound")
    else:
        slack, where, source, sink = worst_hold
        lines.append(f"Hold bound: worst {slack:+.3f} ns at {where} ({source} to {sink}), "
                     f"least arrival less the largest hold time {hold_limit:.3f} ns")
        if slack < 0:
            failures.append(f"hold bound {slack:.3f} ns at {where}")

    # Recursion loop
    if loop_worst is None:
        fail(f"recursion loop: no {args.loop_clock} endpoint on a cell matching '{args.loop}'")
    else:
        slack, arrival, setup, where = loop_worst
        lines.append(f"Recursion loop slack: {slack:+.3f} ns (arrival {arrival:.3f} ns at {where}, "
                     f"period {periods[args.loop_clock]:.3f} ns, setup {setup:.3f} ns)")
        if slack < 0:
            failures.append(f"recursion loop slack {slack:.3f} ns")

    # Crossings
    lines.append("Crossings (worst routed arrival against its bound):")
    for (source, sink), (high, bound, where) in sorted(crossing_worst.items()):
        state = "PASS" if high <= bound else "FAIL"
        kind = "related" if any(clock_name(l) == source and clock_name(c) == sink and v
                                for (l, c), v in relations.items()) else "synchronized"
        lines.append(f"  {source:16s} -> {sink:16s} {kind:12s} {high:6.3f} ns of {bound:6.3f} ns  {state}  {where}")
        if state == "FAIL":
            failures.append(f"crossing {source} -> {sink} arrives at {high:.3f} ns, bound {bound:.3f} ns")
    for key, count in sorted(unlisted.items()):
        fail(f"unlisted crossing {key[0]} -> {key[1]}: {count} endpoints, for example {unlisted_example[key]}")

    # Utilization
    lines.append("Utilization:")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
                 "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA"):
        entry = report["utilization"].get(kind)
        if entry:
            lines.append(f"  {kind:14s} {entry['used']:6d} of {entry['available']:6d} "
                         f"({100.0 * entry['used'] / entry['available']:.0f}%)")

    lines.append(f"Result: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
