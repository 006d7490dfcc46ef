#!/usr/bin/env python3
"""Judge one routed run against the targets of the flow."""

import argparse
import collections
import csv
import json
import os
import re
import sys

SPEED_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
ASYNC = "<async>"
PAD = "<pad>"
LOCK = "<pll lock>"

# Timing database cell of each packed cell type, for its setup time
SETUP_CELL = {
    "TRELLIS_FF": "SLOGICB", "TRELLIS_COMB": "SLOGICB", "DP16KD": "DP16KD",
    "MULT18X18D": "MULT18X18D", "IOLOGIC": "IOLOGIC", "SIOLOGIC": "IOLOGIC",
}

# Clock skew, the assumed figures of the specification's clock skew table
GLOBAL_SKEW = 0.30
PLL_SKEW = 0.20

# Clock net name to the clock table's name, filled by label_clocks
LABELS = {}


def clock_name(event):
    """'posedge $glbnet$vin0_clk$TRELLIS_IO_IN' -> 'vin0_clk'"""
    name = event.split(" ", 1)[-1].replace("$glbnet$", "")
    return LABELS.get(name, name)


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def load_speed_limits(path):
    """Largest hold time overall, largest setup time per timing database cell, and
    largest hold time per database cell and pin over all of the cell's modes."""
    with open(path) as handle:
        cells = json.load(handle)
    hold, setup = {}, collections.defaultdict(float)
    for key, entries in cells.items():
        prefix = key.split(":")[0]
        for entry in entries:
            if entry.get("type") == "SetupHold" and isinstance(entry.get("pin"), str):
                pin = (prefix, entry["pin"])
                hold[pin] = max(hold.get(pin, 0.0), max(entry["hold"]) / 1000.0)
                setup[prefix] = max(setup[prefix], max(entry["setup"]) / 1000.0)
    if not hold:
        sys.exit(f"timing_check: no clocked cells found in {path}")
    return max(hold.values()), dict(setup), hold


# Timing database cell of each packed cell type, for its hold time. A distributed
# RAM's write port is an SDPRAME pin, its flip-flops SLOGICB pins.
HOLD_CELL = {
    "TRELLIS_FF": "SLOGICB", "TRELLIS_COMB": "SDPRAME", "DP16KD": "DP16KD",
    "MULT18X18D": "MULT18X18D", "IOLOGIC": "IOLOGIC", "SIOLOGIC": "IOLOGIC",
}


def hold_time(hold_by_pin, kind, port):
    """Hold time of one capturing pin, or None if the database has no entry for it.

    A packed flip-flop's DI and M are DI0/DI1 and M0/M1 of the slice, so a port
    matches a database pin of the same name with or without a trailing index.
    """
    prefix = HOLD_CELL.get(kind)
    if prefix is None:
        return None
    found = [value for (cell, pin), value in hold_by_pin.items()
             if cell == prefix and (pin == port or re.fullmatch(re.escape(port) + r"\d+", pin))]
    return max(found) if found else None


HELD = " held"


class Netlist:
    """The routed design as cells, bit drivers and clocks."""

    held = set()

    def __init__(self, routed):
        module = next(iter(routed["modules"].values()))
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.net_of_bit = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.net_of_bit.setdefault(bit, name)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

    def buffered(self, bit):
        """A clock net and the nets of the global buffers that it feeds, as names."""
        names = [self.net_of_bit[bit]] if bit in self.net_of_bit else []
        for name, cell in self.cells.items():
            if cell["type"] == "DCCA" and self.bit(name, "CLKI") == bit:
                out = self.bit(name, "CLKO")
                if out in self.net_of_bit:
                    names.append(self.net_of_bit[out])
        return names

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_of(self, cell, port):
        """Clock that captures an input pin or launches an output pin, or None if combinational."""
        kind = self.cells[cell]["type"]
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            clock_port = "CLK"
        elif kind == "TRELLIS_COMB":
            # A distributed RAM captures its write port on WCK and reads through as logic,
            # so like a block RAM its stored data form no path from one clock to the other.
            writes = port == "WD" or port == "WRE" or port.startswith("WAD")
            clock_port = "WCK" if writes and self.bit(cell, "WCK") is not None else None
        elif kind == "DP16KD":
            side = re.match(r"(DI|DO|AD|CS|CE|OCE|WE|RST)([AB])", port)
            clock_port = f"CLK{side.group(2)}" if side else None
        elif kind == "MULT18X18D":
            clock_port = next((f"CLK{i}" for i in range(4) if self.bit(cell, f"CLK{i}") is not None), None)
        else:
            clock_port = None
        if clock_port is None:
            return None
        net = self.net_of_bit.get(self.bit(cell, clock_port))
        return clock_name(net) if net else None

    def launches(self, start_bit, memo):
        """Clocks (or PAD and LOCK) that launch the data on a net, through combinational cells."""
        stack = [start_bit]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            if bit not in self.driver:
                memo[bit] = frozenset()
                stack.pop()
                continue
            cell, port = self.driver[bit]
            kind = self.cells[cell]["type"]
            if kind == "TRELLIS_IO":
                memo[bit] = frozenset([PAD])
            elif kind == "EHXPLLL":
                memo[bit] = frozenset([LOCK]) if port == "LOCK" else frozenset()
            elif kind == "DCCA":
                memo[bit] = frozenset()
            elif kind in ("IOLOGIC", "SIOLOGIC") and port == "INDD":
                # The pad through the input delay line, not a register output
                memo[bit] = frozenset([PAD])
            elif self.clock_of(cell, port) is not None:
                # A register of a held bus launches a crossing that its handshake protects
                memo[bit] = frozenset([self.clock_of(cell, port) + (HELD if cell in self.held else "")])
            else:
                inputs = [b for p, d in self.cells[cell]["port_directions"].items()
                          if d == "input" and self.clock_of(cell, p) is None and p != "WCK"
                          for b in self.cells[cell]["connections"].get(p, []) if isinstance(b, int)]
                missing = [b for b in inputs if b not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[bit] = frozenset().union(*(memo[b] for b in inputs)) if inputs else frozenset()
            stack.pop()
        return memo[start_bit]


def label_clocks(netlist, clocks_path):
    """Name every clock net after its source, a PLL output of a wrapper or a pin.

    yosys keeps one of several aliases for a net, so the PLL output that is vout_clk
    in the top can reach nextpnr as target_clk[1]. The source is found instead from the
    wrapper file in the PLL cell's src attribute and from the output port.
    """
    clocks = {}
    with open(clocks_path, newline="") as handle:
        for row in csv.DictReader(handle):
            clocks[row["clock"]] = {"mhz": float(row["frequency_mhz"]), "source": row["source"].split()}
    for label, entry in clocks.items():
        kind, what = entry["source"]
        if kind == "pin":
            LABELS[f"{what}$TRELLIS_IO_IN"] = label
            continue
        for name, cell in netlist.cells.items():
            if cell["type"] == "EHXPLLL" and kind in cell.get("attributes", {}).get("src", ""):
                for net in netlist.buffered(netlist.bit(name, what)):
                    LABELS[net] = label
    return {label: entry["mhz"] for label, entry in clocks.items()}


def pll_outputs(netlist):
    """For each PLL output clock, its PLL and its edges in VCO cycles (first rising edge, divider)."""
    outputs = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "EHXPLLL":
            continue
        for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            for net in netlist.buffered(netlist.bit(name, port)):
                phase = parameter(cell, f"{port}_CPHASE") + parameter(cell, f"{port}_FPHASE") / 8.0
                outputs[clock_name(net)] = (name, phase, parameter(cell, f"{port}_DIV"))
    return outputs


def packed_frequencies(netlist, clocks_path, log):
    """Frequency of each clock of the table as the packed design has it.

    A pin clock has the FREQUENCY that nextpnr read from the LPF, and a PLL output the
    frequency of the PLL's input pin through its dividers. Returns the clock's
    frequency or an error text for each row.
    """
    pins = {name: float(mhz) for name, mhz in
            re.findall(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz", log, re.MULTILINE)}
    feedback = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
                "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3", "INT_OS3": "CLKOS3"}

    def source_of(bit):
        """Cell and port behind a clock net, through any global buffer."""
        cell, port = netlist.driver.get(bit, (None, None))
        while cell and netlist.cells[cell]["type"] == "DCCA":
            cell, port = netlist.driver.get(netlist.bit(cell, "CLKI"), (None, None))
        return cell, port

    def pll_output(name, port):
        cell = netlist.cells[name]
        path = cell["parameters"].get("FEEDBK_PATH", "CLKOP").strip()
        if path not in feedback:
            return f"PLL {name} has feedback path {path}, which the check does not model"
        if not path.startswith("INT_") and source_of(netlist.bit(name, "CLKFB")) != (name, feedback[path]):
            return f"PLL {name} takes its feedback from another net than its {feedback[path]}"
        driver, _ = source_of(netlist.bit(name, "CLKI"))
        if driver is None or netlist.cells[driver]["type"] != "TRELLIS_IO":
            return f"PLL {name} has no pin on CLKI"
        pin = driver.replace("$tr_io", "")
        if pin not in pins:
            return f"PLL {name} input pin {pin} has no frequency in the pack log"
        vco = pins[pin] / parameter(cell, "CLKI_DIV") * parameter(cell, "CLKFB_DIV") \
            * parameter(cell, f"{feedback[path]}_DIV")
        return vco / parameter(cell, f"{port}_DIV")

    found = {}
    with open(clocks_path, newline="") as handle:
        for row in csv.DictReader(handle):
            kind, what = row["source"].split()
            if kind == "pin":
                found[row["clock"]] = pins.get(what, f"pin {what} has no frequency in the pack log")
                continue
            plls = [name for name, cell in netlist.cells.items()
                    if cell["type"] == "EHXPLLL" and kind in cell.get("attributes", {}).get("src", "")]
            if len(plls) != 1:
                found[row["clock"]] = f"{len(plls)} PLLs built from {kind}"
            elif netlist.bit(plls[0], what) is None:
                found[row["clock"]] = f"PLL {plls[0]} has nothing on {what}"
            else:
                found[row["clock"]] = pll_output(plls[0], what)
    return found


def relation(launch, capture):
    """Setup and hold capture edges after a launch edge, in VCO cycles, for two outputs of one PLL.

    Each argument is (first rising edge, period). The setup edge is the first capture edge
    after the launch edge, and the hold edge the last capture edge at or before it.
    """
    (launch_start, launch_period), (capture_start, capture_period) = launch, capture
    setup, hold = None, None
    for k in range(capture_period + 1):
        edge = launch_start + k * launch_period
        last = capture_start + ((edge - capture_start) // capture_period) * capture_period
        if last > edge:
            last -= capture_period
        following = last + capture_period
        setup = following - edge if setup is None else min(setup, following - edge)
        hold = last - edge if hold is None else max(hold, last - edge)
    return setup, hold


def loop_slack(report, periods, setup_of, args):
    """Worst slack of the recursion loop, from the routed arrivals at its RAM address pins."""
    worst = None
    for net in report["detailed_net_timings"]:
        if args.loop_driver not in net["driver"]:
            continue
        for endpoint in net["endpoints"]:
            cell = endpoint["cell"]
            if args.loop in cell and endpoint["port"].startswith("AD") and endpoint["event"] \
                    and clock_name(endpoint["event"]) == args.loop_clock:
                setup = setup_of(cell)
                slack = periods[args.loop_clock] - endpoint["delay"][1] - setup
                if worst is None or slack < worst[0]:
                    worst = (slack, endpoint["delay"][1], setup, f"{cell}.{endpoint['port']}")
    return worst


def loop_line(worst, period, args):
    if worst is None:
        return (f"FAIL recursion loop: no {args.loop_clock} address pin of a cell matching '{args.loop}' "
                f"driven from a cell matching '{args.loop_driver}'")
    slack, arrival, setup, where = worst
    return (f"Recursion loop slack: {slack:+.3f} ns (arrival {arrival:.3f} ns at {where}, "
            f"period {period:.3f} ns, setup {setup:.3f} ns)")


def loop_only(args):
    for path in (args.report, args.routed, args.speed):
        if path is None or not os.path.exists(path):
            sys.exit(f"timing_check: {path} not found")
    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.routed) as handle:
        netlist = Netlist(json.load(handle))
    if "detailed_net_timings" not in report:
        sys.exit("timing_check: report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    _, setup_by_cell, _ = load_speed_limits(args.speed)
    periods = {clock_name(net): 1000.0 / figures["constraint"] for net, figures in report["fmax"].items()}
    if args.loop_clock not in periods:
        sys.exit(f"timing_check: no clock {args.loop_clock} in the report")

    def setup_of(cell):
        kind = netlist.cells.get(cell, {}).get("type", "")
        return setup_by_cell.get(SETUP_CELL.get(kind, ""), max(setup_by_cell.values()))

    worst = loop_slack(report, periods, setup_of, args)
    line = loop_line(worst, periods[args.loop_clock], args)
    print(line)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(line + "\n")
    return 1 if worst is None or worst[0] < 0 else 0


def load_crossings(path, netlist):
    """Cells of each crossing kind, by source file and an optional name pattern, and the
    phase_enabled rows with their own cells."""
    kinds = collections.defaultdict(set)
    phase_rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            pattern = re.compile(row["cells"]) if row.get("cells") else None
            found = {name for name, cell in netlist.cells.items()
                     if row["source"] in cell.get("attributes", {}).get("src", "")
                     and (pattern is None or pattern.search(name))}
            if row["kind"] == "phase_enabled":
                for column in ("launch", "enable", "assertion"):
                    if not row.get(column):
                        sys.exit(f"timing_check: phase_enabled row of {row['source']} has no {column}")
                phase_rows.append((row, found))
            else:
                kinds[row["kind"]] |= found
    for kind in ("synchronizer", "reset"):
        if kind not in kinds:
            sys.exit(f"timing_check: no {kind} cells found from {path}")
    return kinds, phase_rows


def names_of_bit(netlist, bit):
    if not hasattr(netlist, "aliases"):
        netlist.aliases = collections.defaultdict(list)
        for name, net in netlist.netnames.items():
            for each in net["bits"]:
                netlist.aliases[each].append(name)
    return netlist.aliases.get(bit, [])


def is_net(netlist, bit, name):
    """Whether a bit is the net called name, at any level of the hierarchy."""
    return any(alias == name or alias.endswith("." + name) for alias in names_of_bit(netlist, bit))


def phase_enabled_pins(netlist, phase_rows, memo, crossings_path):
    """Capture pins of the phase_enabled rows, each checked to ignore its launch clock's
    data while the enable net is high. Returns the pins with their row and the failures.

    A flip-flop qualifies when its clock enable is the enable net inverted, or when its
    data come from one LUT that, with the enable input high, does not depend on any
    input launched by that clock. The row's assertion must be in its source file.
    """
    root = os.path.dirname(os.path.dirname(os.path.abspath(crossings_path)))
    pins, problems = {}, []
    for row, found in phase_rows:
        launch, enable, assertion = row["launch"], row["enable"], row["assertion"]
        source = os.path.join(root, row["source"])
        text = ""
        if os.path.exists(source):
            with open(source) as handle:
                text = handle.read()
        if not re.search(rf"\b{re.escape(assertion)}\s*:\s*assert\b", text):
            problems.append(f"phase_enabled assertion {assertion} not found in {row['source']}")
        credited = 0
        for name in sorted(found):
            cell = netlist.cells[name]
            if cell["type"] != "TRELLIS_FF":
                continue
            port = "M" if netlist.bit(name, "M") is not None else "DI"
            bit = netlist.bit(name, port)
            if bit is None or netlist.clock_of(name, port) in (None, launch) \
                    or launch not in {each.replace(HELD, "") for each in netlist.launches(bit, memo)}:
                continue
            enable_bit = netlist.bit(name, "CE")
            if enable_bit is not None and is_net(netlist, enable_bit, enable) \
                    and cell["parameters"].get("CEMUX", "").strip() == "INV":
                pins[(name, port)] = row
                credited += 1
                continue
            driver, _ = netlist.driver.get(bit, (None, None))
            lut = netlist.cells.get(driver, {})
            inputs = [netlist.bit(driver, each) for each in "ABCD"] if lut.get("type") == "TRELLIS_COMB" else []
            table = lut.get("parameters", {}).get("INITVAL", "")
            select = [k for k, each in enumerate(inputs) if each is not None and is_net(netlist, each, enable)]
            launched = [k for k, each in enumerate(inputs)
                        if each is not None and launch in {x.replace(HELD, "") for x in netlist.launches(each, memo)}]
            if len(table) == 16 and len(select) == 1 and lut["parameters"].get("MODE", "LOGIC") == "LOGIC":
                value = [int(table[15 - index]) for index in range(16)]
                ignored = all(value[index] == value[index ^ (1 << k)]
                              for index in range(16) if index >> select[0] & 1 for k in launched)
                if ignored:
                    pins[(name, port)] = row
                    credited += 1
                    continue
            problems.append(f"phase_enabled cell {name}.{port} can take {launch} data while {enable} is high")
        if not credited:
            problems.append(f"phase_enabled row of {row['source']} ({row['cells'] or 'all cells'}): "
                            f"no flip-flop with {launch} data found")
    return pins, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="nextpnr --report JSON with detailed net timings")
    parser.add_argument("--log", help="nextpnr log")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--clocks", help="clock table")
    parser.add_argument("--crossings", help="table of synchronizer, reset and held-bus cells")
    parser.add_argument("--loop", default="phi_table", help="name pattern of the recursion loop RAM cells")
    parser.add_argument("--loop-driver", default="u_loop_adder",
                        help="name pattern of the loop's adder cells, whose nets into the RAM address are the loop")
    parser.add_argument("--loop-clock", default="proc_clk")
    parser.add_argument("--speed", default=SPEED_DATABASE)
    parser.add_argument("--global-skew", type=float, default=GLOBAL_SKEW,
                        help="skew between two registers of one primary clock, ns")
    parser.add_argument("--pll-skew", type=float, default=PLL_SKEW,
                        help="skew between two outputs of one PLL at its outputs, ns")
    parser.add_argument("--output", help="summary file to write")
    parser.add_argument("--pack-log", help="nextpnr log of the packing, for the clock frequencies")
    parser.add_argument("--structure-only", action="store_true",
                        help="check only the crossings and output registers of a packed netlist, before placement")
    parser.add_argument("--loop-only", action="store_true",
                        help="judge only the recursion loop, for out-of-context runs without the clock table")
    args = parser.parse_args()

    if args.loop_only:
        sys.exit(loop_only(args))

    needed = (args.routed, args.clocks, args.crossings, args.speed) + ((args.pack_log,) if args.pack_log else ())
    if args.structure_only and not args.pack_log:
        sys.exit("timing_check: --pack-log is needed with --structure-only")
    if not args.structure_only:
        needed += (args.report, args.log)
    for path in needed:
        if path is None:
            sys.exit("timing_check: --report, --log, --clocks and --crossings are needed for a routed run")
        if not os.path.exists(path):
            sys.exit(f"timing_check: {path} not found")
    with open(args.routed) as handle:
        netlist = Netlist(json.load(handle))
    if args.structure_only:
        report, log = {"fmax": {}, "critical_paths": [], "detailed_net_timings": [], "utilization": {}}, ""
    else:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
        if "detailed_net_timings" not in report:
            sys.exit("timing_check: report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")

    hold_limit, setup_by_cell, hold_by_pin = load_speed_limits(args.speed)
    clocks = label_clocks(netlist, args.clocks)

    def setup_of(cell):
        kind = netlist.cells.get(cell, {}).get("type", "")
        return setup_by_cell.get(SETUP_CELL.get(kind, ""), max(setup_by_cell.values()))

    kinds, phase_rows = load_crossings(args.crossings, netlist)
    synchronizers, reset_chains = kinds["synchronizer"], kinds["reset"]
    Netlist.held = kinds.get("held", set())

    lines, failures = [], []

    def fail(message):
        failures.append(message)
        lines.append(f"FAIL {message}")

    # Capture pins whose hold edge moves by one capture period
    memo = {}
    phase_pins, problems = phase_enabled_pins(netlist, phase_rows, memo, args.crossings)
    for message in problems:
        fail(message)

    # Clock frequencies
    if not args.structure_only:
        lines.append("Clocks:")
    periods, seen = {}, set()
    for net, figures in sorted(report["fmax"].items()):
        name = clock_name(net)
        achieved, constraint = figures["achieved"], figures["constraint"]
        periods[name] = 1000.0 / constraint
        if name not in clocks:
            fail(f"clock {net} is not in the clock table (constraint {constraint:.2f} MHz)")
            continue
        seen.add(name)
        if abs(constraint - clocks[name]) > 0.01:
            fail(f"clock {name} is constrained to {constraint:.2f} MHz, the table says {clocks[name]}")
        state = "PASS" if achieved >= constraint else "FAIL"
        lines.append(f"  {name:18s} {achieved:8.2f} MHz of {constraint:7.2f} MHz  {state}")
        if state == "FAIL":
            failures.append(f"clock {name} reaches {achieved:.2f} MHz of {constraint:.2f} MHz")
    for name in sorted(clocks):
        if name not in seen:
            periods.setdefault(name, 1000.0 / clocks[name])
            if not args.structure_only:
                lines.append(f"  {name:18s} no paths of its own")

    # Clock frequencies that the packed design has
    if args.pack_log:
        with open(args.pack_log) as handle:
            found = packed_frequencies(netlist, args.clocks, handle.read())
        lines.append("Clock frequencies of the packed design:")
        for name, value in sorted(found.items()):
            if isinstance(value, str):
                fail(f"clock {name}: {value}")
            elif abs(value - clocks[name]) > 0.01:
                fail(f"clock {name} runs at {value:.2f} MHz in the packed design, the table says {clocks[name]}")
            else:
                lines.append(f"  {name:18s} {value:8.2f} MHz  PASS")

    # nextpnr's own errors and hold report
    for match in re.finditer(r"^ERROR: (.*)$", log, re.MULTILINE):
        fail(f"nextpnr: {match.group(1)}")
    held = sum(int(n) for n in re.findall(r"(\d+) Hold/min time violations", log))
    if not args.structure_only:
        lines.append(f"nextpnr hold violations reported: {held}")
    if held:
        failures.append("nextpnr reports hold violations")

    # Every global buffer's net must carry routing. nextpnr leaves a clock that finds no
    # free global of its kind unrouted, says nothing, and still times it as ideal.
    if not args.structure_only:
        buffers = sorted(name for name, cell in netlist.cells.items() if cell["type"] == "DCCA")
        unrouted = []
        for name in buffers:
            bit = netlist.bit(name, "CLKO")
            routes = [net.get("attributes", {}).get("ROUTING", "") for net in netlist.netnames.values()
                      if bit in net["bits"]]
            if not any(route.strip() for route in routes):
                unrouted.append(f"{clock_name(netlist.net_of_bit.get(bit, name))} ({name})")
        lines.append(f"Global clock buffers routed: {len(buffers) - len(unrouted)} of {len(buffers)}")
        for entry in unrouted:
            fail(f"global clock net left unrouted: {entry}")
        if not buffers:
            fail("no global clock buffer found in the routed netlist")

    # Related clocks, from the dividers and phases of each PLL
    outputs = pll_outputs(netlist)

    def related(source, sink):
        if source in outputs and sink in outputs and outputs[source][0] == outputs[sink][0]:
            _, source_phase, source_divider = outputs[source]
            _, sink_phase, sink_divider = outputs[sink]
            vco = periods[sink] / sink_divider
            setup, hold = relation((source_phase, source_divider), (sink_phase, sink_divider))
            return setup * vco, hold * vco
        return None

    # Crossings found in the netlist, one launch clock set per sequential input pin
    crossing_pairs = collections.defaultdict(set)
    unlisted = collections.Counter()
    unlisted_example = {}
    for name, cell in netlist.cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input" or port in ("CLK", "CLKA", "CLKB", "WCK") or port.startswith("CLK"):
                continue
            capture = netlist.clock_of(name, port)
            bit = netlist.bit(name, port)
            if capture is None or bit is None:
                continue
            for launch in netlist.launches(bit, memo):
                held = launch.endswith(HELD)
                launch = launch[:-len(HELD)] if held else launch
                if launch == capture:
                    continue
                if held and launch not in (PAD, LOCK) and not related(launch, capture):
                    crossing_pairs[(launch, capture)].add("held")
                    continue
                if launch in (PAD, LOCK):
                    allowed = name in reset_chains or name in synchronizers or port == "PADDI" \
                        or (cell["type"] in ("IOLOGIC", "SIOLOGIC") and port == "DI")
                    kind = "unclocked input"
                elif related(launch, capture):
                    crossing_pairs[(launch, capture)].add("related")
                    continue
                else:
                    allowed = name in synchronizers or name in reset_chains
                    kind = "unlisted crossing"
                    if allowed:
                        crossing_pairs[(launch, capture)].add("synchronized")
                if not allowed:
                    key = (kind, launch, capture)
                    unlisted[key] += 1
                    unlisted_example.setdefault(key, f"{name}.{port}")

    # Outputs driven from the fabric instead of an I/O cell register. A pin tied to a
    # constant has no timing and passes.
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pin = re.sub(r"\[\d+\]$", "", name.replace("$tr_io", ""))
        for port in ("I", "T"):
            bit = netlist.bit(name, port)
            if bit is None:
                continue
            source, source_port = netlist.driver.get(bit, ("", ""))
            if source_port in ("IOLDO", "IOLTO") or source.startswith("$PACKER_"):
                continue
            kind = "undriven output" if not source else "output not registered in its I/O cell"
            unlisted[(kind, pin, port)] += 1
            unlisted_example.setdefault((kind, pin, port), source or name)

    # Crossing bounds, from nextpnr's worst path of each clock pair
    worst = {}
    for path in report["critical_paths"]:
        if path["from"] == path["to"] or ASYNC in (path["from"], path["to"]):
            continue
        key = (clock_name(path["from"]), clock_name(path["to"]))
        total = sum(segment["delay"] for segment in path["path"])
        end = path["path"][-1]["to"]
        worst[key] = (total, f"{end['cell']}.{end['port']}")
    lines.append("Crossings (worst routed path against its bound):" if not args.structure_only
                 else "Crossings of the packed netlist, before placement:")
    for (source, sink), pair_kinds in sorted(crossing_pairs.items()):
        if args.structure_only:
            lines.append(f"  {source:16s} -> {sink:16s} {'/'.join(sorted(pair_kinds))}")
            continue
        if (source, sink) not in worst:
            fail(f"crossing {source} -> {sink} has no path in the nextpnr report")
            continue
        total, where = worst[(source, sink)]
        pair = related(source, sink)
        if pair:
            bound, kind = pair[0], "related"
        else:
            bound = min(periods.get(source, float("inf")), periods.get(sink, float("inf")))
            kind = "/".join(sorted(pair_kinds))
        state = "PASS" if total <= bound else "FAIL"
        lines.append(f"  {source:16s} -> {sink:16s} {kind:12s} {total:6.3f} ns of {bound:6.3f} ns  {state}  {where}")
        if state == "FAIL":
            failures.append(f"crossing {source} -> {sink} takes {total:.3f} ns, bound {bound:.3f} ns")
    for key, count in sorted(unlisted.items()):
        if key[0] in ("undriven output", "output not registered in its I/O cell"):
            fail(f"{key[0]}: {key[1]} ({key[2]} input of {count} pins), for example {unlisted_example[key]}")
        else:
            fail(f"{key[0]} {key[1]} -> {key[2]}: {count} pins, for example {unlisted_example[key]}")

    # Hold of every register input whose data come from its own clock or a related one.
    # nextpnr's arrival at an endpoint counts from the launching clock edge at the
    # launching register and already holds its clock-to-output. A global clock reaches
    # every register with no delay in nextpnr's model, so the skew of the clock network
    # and the capturing pin's hold time are left to subtract here.
    least = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if not endpoint["event"] or endpoint["event"] == ASYNC:
                continue
            key = (endpoint["cell"], endpoint["port"], clock_name(endpoint["event"]))
            least[key] = min(least.get(key, float("inf")), endpoint["delay"][0])

    margins, phase_margins, defaulted, pad_arrivals = {}, {}, 0, []
    for (cell, port, capture), arrival in least.items():
        bit = netlist.bit(cell, port) if cell in netlist.cells else None
        if bit is None:
            continue
        kind = netlist.cells[cell]["type"]
        launches = {launch[:-len(HELD)] if launch.endswith(HELD) else launch
                    for launch in netlist.launches(bit, memo)}
        if PAD in launches and kind in ("IOLOGIC", "SIOLOGIC"):
            pad_arrivals.append(arrival)
        hold = hold_time(hold_by_pin, kind, port)
        if hold is None:
            hold, defaulted = hold_limit, defaulted + 1
        for launch in launches:
            if launch == capture:
                skew, edge = args.global_skew, 0.0
            elif related(launch, capture):
                skew, edge = args.global_skew + args.pll_skew, related(launch, capture)[1]
            else:
                continue
            row = phase_pins.get((cell, port))
            if row and launch == row["launch"] and launch != capture:
                edge -= periods[capture]
                key, table = (launch, capture, row["assertion"]), phase_margins
            else:
                key, table = (launch, capture), margins
            margin = arrival - edge - skew - hold
            if key not in table or margin < table[key][0]:
                table[key] = (margin, f"{cell}.{port}", arrival, edge, skew, hold)
    loop_worst = loop_slack(report, periods, setup_of, args)

    def hold_line(label, entry):
        margin, where, arrival, edge, skew, hold = entry
        state = "PASS" if margin >= 0 else "FAIL"
        edge_text = f" + {-edge:.3f}" if edge else ""
        return (f"  {label:34s} {margin:+.3f} ns  {state}  {where} "
                f"({arrival:.3f}{edge_text} - {skew:.3f} - {hold:.3f})")

    if not args.structure_only:
        lines.append("Hold (least arrival, less the hold edge, clock skew and the pin's hold time):")
        for name in sorted(clocks):
            if (name, name) in margins:
                lines.append(hold_line(name, margins[(name, name)]))
            else:
                lines.append(f"  {name:34s} no register paths of its own")
        for launch, capture in sorted(key for key in margins if key[0] != key[1]):
            lines.append(hold_line(f"{launch} -> {capture}", margins[(launch, capture)]))
        for launch, capture, assertion in sorted(phase_margins):
            count = sum(1 for (cell, port), row in phase_pins.items()
                        if row["assertion"] == assertion and netlist.clock_of(cell, port) == capture)
            lines.append(hold_line(f"{launch} -> {capture} phase_enabled", phase_margins[(launch, capture, assertion)])
                         + f", {count} pins credited by {assertion}")
        for (launch, capture), row in sorted({(row["launch"], netlist.clock_of(cell, port)): row
                                               for (cell, port), row in phase_pins.items()}.items()):
            if (launch, capture, row["assertion"]) not in phase_margins:
                fail(f"phase_enabled pins {launch} -> {capture} have no endpoint in the report for their hold line")
        for (source, sink), pair_kinds in sorted(crossing_pairs.items()):
            if "related" in pair_kinds and (source, sink) not in margins \
                    and not any(key[:2] == (source, sink) for key in phase_margins):
                fail(f"related crossing {source} -> {sink} has no endpoint in the report for its hold line")
        if defaulted:
            lines.append(f"  {defaulted} pins have no hold time in the database and took the largest, "
                         f"{hold_limit:.3f} ns")
        if pad_arrivals:
            lines.append(f"  {len(pad_arrivals)} I/O cell inputs from their pads, least arrival "
                         f"{min(pad_arrivals):.3f} ns, judged in the I/O budgets instead")
        for (launch, capture), entry in sorted(margins.items()):
            if entry[0] < 0:
                label = launch if launch == capture else f"{launch} -> {capture}"
                failures.append(f"hold of {label} {entry[0]:.3f} ns at {entry[1]}")
        for (launch, capture, _), entry in sorted(phase_margins.items()):
            if entry[0] < 0:
                failures.append(f"hold of phase_enabled {launch} -> {capture} {entry[0]:.3f} ns at {entry[1]}")
        if not margins:
            fail("no register endpoint found for the hold check")
        else:
            worst = min([(entry, key) for key, entry in margins.items()]
                        + [(entry, key[:2] + ("phase_enabled",)) for key, entry in phase_margins.items()],
                        key=lambda item: item[0][0])
            (margin, where, *_), (launch, capture, *tag) = worst
            label = " ".join([launch if launch == capture else f"{launch} -> {capture}"] + tag)
            lines.append(f"Hold bound: worst {margin:+.3f} ns at {where} ({label}), "
                         f"global skew {args.global_skew:.3f} ns, PLL output skew {args.pll_skew:.3f} ns")

    line = loop_line(loop_worst, periods.get(args.loop_clock, 0.0), args)
    if args.structure_only:
        pass
    elif loop_worst is None:
        fail(line[len("FAIL "):])
    else:
        lines.append(line)
        if loop_worst[0] < 0:
            failures.append(f"recursion loop slack {loop_worst[0]:.3f} ns")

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
