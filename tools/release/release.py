#!/usr/bin/env python3
"""Release run: every full-size stage on a clean clone of one commit, and its record."""

import argparse
import csv
import datetime
import io
import os
import pathlib
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Demand and supply of the base layers, in MB/s
# Variables of the make that started the run must not reach the clone's own makes, where
# BUILD would send every stage's outputs into the release folder
STAGE_ENVIRONMENT = {name: value for name, value in os.environ.items()
                     if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD")}

SDRAM_DEMAND = 124.4
SDRAM_AVAILABLE = 187.0
FRAME_RATE = 60.0
FULL_LINE = 2200
LATENCY_LINES = 8
CHANNELS = 4
SEEDS = (1, 2, 3, 4)

# Seeds of the release 1.1 netlist needed up to two hours, so a seed gets four here, and the
# router times in each seed's nextpnr.log show whether it finished within the flow's own hour.
# A stage that runs past its limit is stopped and fails.
PNR_LIMIT = 4 * 3600
STAGE_LIMIT = 8 * 3600


class Figures:
    """Figures of one stage and what kept a figure from being read."""

    def __init__(self):
        self.rows = []
        self.problems = []

    def add(self, name, value):
        self.rows.append((name, str(value)))

    def problem(self, text):
        self.problems.append(text)

    def line(self, text, source, name, key, pattern):
        """The groups of pattern on the last line that matches key, or None.

        A missing line and a line whose value does not parse are both problems."""
        lines = [line for line in text.splitlines() if re.search(key, line)]
        if not lines:
            self.problem("%s: no line for %s" % (source, name))
            return None
        match = re.search(pattern, lines[-1])
        if not match:
            self.problem("%s: malformed %s: %s" % (source, name, lines[-1].strip()[:160]))
            return None
        return match.groups()


# Parsers
# Each takes the texts of its stage by name and returns its Figures.

def testbench_summary(figures, output, source):
    """run_tests.py's closing count, which follows its phase-parity line.

    Unit testbenches print counts in the same words, and make -j interleaves them."""
    found = re.findall(r"^(?:PASS|FAIL) proc_phase_parity .*\n(.*)$", output, re.M)
    if not found:
        figures.problem("%s: no line for the testbench summary" % source)
        return None
    match = re.fullmatch(r"(\d+) passed, (\d+) failed", found[-1].strip())
    if not match:
        figures.problem("%s: malformed the testbench summary: %s" % (source, found[-1].strip()[:160]))
        return None
    return match.groups()


def parse_ci(texts):
    figures = Figures()
    output = texts["output"]
    if figures.line(output, "make ci", "the closing line", r"^ci: ", r"^ci: all stages passed") is not None:
        figures.add("CI set", "all stages passed")
    summary = testbench_summary(figures, output, "make ci")
    if summary:
        figures.add("top-level testbench", "%s passed, %s failed" % summary)
    for name in re.findall(r"^KNOWN MISS (\S+)", output, re.M):
        figures.add("listed miss", name)
    caught = figures.line(output, "make ci", "the planted-fault verdict", r"^run: .* faults caught",
                          r"^run: (\d+) of (\d+) faults caught")
    if caught:
        figures.add("planted faults of the CI set", "%s of %s caught" % caught)
    return figures


def parse_tb_full(texts):
    figures = Figures()
    output = texts["output"]
    summary = testbench_summary(figures, output, "make -C tb full")
    if summary:
        figures.add("full set", "%s passed, %s failed" % summary)
    for name in re.findall(r"^KNOWN MISS (\S+)", output, re.M):
        figures.add("listed miss", name)
    for test in ("latency_full_size", "co_timed_stalls", "sdram_deadline_miss_hold"):
        verdict = figures.line(output, "make -C tb full", "the verdict of " + test,
                               r"^(PASS|FAIL) %s\b" % test, r"^(PASS|FAIL) %s\b" % test)
        if verdict:
            figures.add(test, verdict[0].lower() + "ed")
            if verdict[0] != "PASS":
                figures.problem("%s failed" % test)

    log = texts.get("latency_full_size")
    source = "latency_full_size.log"
    if log is None:
        figures.problem("%s: no log" % source)
        return figures
    if not re.search(r"\+h_total=2200 .*\+v_total=1125", log.splitlines()[0] if log else ""):
        figures.problem("%s: not run at 2200 x 1125" % source)
    figures.line(log, source, "the verdict", r"^(PASS|FAIL) ", r"^PASS co_timed$")

    timing = figures.line(log, source, "SAV offset and latency", r"^timing: ",
                          r"^timing: sav_offset=(\d+) latency=(\d+)$")
    if timing:
        latency = int(timing[1])
        figures.add("SAV offset (vout clocks after the reference pulse)", timing[0])
        figures.add("latency", "%d samples, %.2f lines" % (latency, latency / FULL_LINE))
        if latency > LATENCY_LINES * FULL_LINE:
            figures.problem("latency of %d samples is above %d lines" % (latency, LATENCY_LINES))

    for channel in range(CHANNELS):
        found = figures.line(log, source, "output %d" % channel, r"^\s*output %d: frames" % channel,
                             r"^\s*output %d: frames ([BPX?]*), SAV offsets((?: -?\d+)*), latencies((?: -?\d+)*)$"
                             % channel)
        if found:
            compared = found[0].count("P")
            figures.add("output %d frames compared" % channel, "%d (history %s)" % (compared, found[0]))
            if compared < 3:
                figures.problem("output %d compared %d frames, fewer than 3" % (channel, compared))
            if "X" in found[0]:
                figures.problem("output %d has a mismatched frame" % channel)
            if len(found[2].split()) != 1:
                figures.problem("output %d has latencies%s, not one" % (channel, found[2]))

    model = figures.line(log, source, "the SDRAM model summary", r"^SDRAM model: ",
                         r"^SDRAM model: (\d+) activates, (\d+) reads, (\d+) writes, (\d+) refreshes.*"
                         r"longest refresh gap ([\d.]+) us, (\d+) violations$")
    if model:
        figures.add("SDRAM model", "%s reads, %s writes, longest refresh gap %s us, %s violations"
                    % (model[1], model[2], model[4], model[5]))

    # Rates that the test must print for a release
    for channel in range(CHANNELS):
        rate = figures.line(log, source, "the pair rate of output %d" % channel,
                            r"^rate: output %d " % channel,
                            r"^rate: output %d pairs_per_proc_clock=([\d.]+)$" % channel)
        if rate:
            figures.add("output %d pairs per processing clock" % channel, rate[0])
    moved = figures.line(log, source, "the SDRAM bytes per frame", r"^sdram: bytes_per_frame",
                         r"^sdram: bytes_per_frame=(\d+)$")
    if moved:
        rate = int(moved[0]) * FRAME_RATE / 1e6
        figures.add("SDRAM bytes per frame", "%s (%.1f MB/s against %.1f demanded and %.1f available)"
                    % (moved[0], rate, SDRAM_DEMAND, SDRAM_AVAILABLE))
        if rate < SDRAM_DEMAND - 0.05:
            figures.problem("SDRAM moved %.1f MB/s, below the %.1f MB/s demand" % (rate, SDRAM_DEMAND))
    registers = figures.line(log, source, "SDRAM_MAX_WAIT and SDRAM_MISSES", r"^sdram: SDRAM_MAX_WAIT",
                             r"^sdram: SDRAM_MAX_WAIT=(\d+) SDRAM_MISSES=(\d+)$")
    if registers:
        figures.add("SDRAM_MAX_WAIT", "%s clocks" % registers[0])
        figures.add("SDRAM_MISSES", registers[1])
    return figures


def parse_coverage(texts):
    figures = Figures()
    output = texts["output"]
    total = figures.line(output, "make -C tb coverage", "the RTL total", r"^RTL total",
                         r"^RTL total\s+(\d+)\s+(\d+)\s+([\d.]+)%$")
    if total:
        figures.add("RTL line coverage", "%s%%, %s of %s lines" % (total[2], total[1], total[0]))
    verdict = figures.line(output, "make -C tb coverage", "the verdict", r"^(PASS|FAIL) coverage",
                           r"^(PASS|FAIL) coverage: ([\d.]+)% of RTL lines against the (\d+)% target$")
    if verdict and verdict[0] != "PASS":
        figures.problem("coverage %s%% is below the %s%% target" % (verdict[1], verdict[2]))
    return figures


def parse_netlist_smoke(texts):
    figures = Figures()
    output = texts["output"]
    timings = []
    for slip in (0, 1):
        verdict = figures.line(output, "make -C sim netlist-smoke", "the verdict of slip %d" % slip,
                               r"^slip %d: (PASS|FAIL) co_timed" % slip, r"^slip %d: (PASS) co_timed$" % slip)
        timing = figures.line(output, "make -C sim netlist-smoke", "the timing of slip %d" % slip,
                              r"^slip %d: timing:" % slip,
                              r"^slip %d: timing: sav_offset=(\d+) latency=(\d+)$" % slip)
        if verdict:
            figures.add("slip %d co_timed on the netlist" % slip, "passed")
        if timing:
            figures.add("slip %d SAV offset and latency" % slip, "%s, %s" % timing)
            timings.append(timing)
    if len(timings) == 2 and timings[0] != timings[1]:
        figures.problem("the two proc phases differ in SAV offset or latency")
    return figures


def parse_fourstate(texts):
    figures = Figures()
    output = texts["output"]
    judged = figures.line(output, "make -C sim fourstate", "the judged count", r"^fourstate: \S+ port values",
                          r"^fourstate: (\d+) port values judged")
    if judged:
        figures.add("port values judged", judged[0])
    activity = figures.line(output, "make -C sim fourstate", "the activity", r"^fourstate: \S+ SDRAM commands",
                            r"^fourstate: (\d+) SDRAM commands, (\d+) vout0_data changes$")
    if activity:
        figures.add("SDRAM commands, vout0_data changes", "%s, %s" % activity)
    ports = re.findall(r"^fourstate: ok +(\S+)$", output, re.M)
    unknown = re.findall(r"^fourstate: FAIL (.*)$", output, re.M)
    figures.add("control outputs without an unknown value", len(ports))
    for finding in unknown:
        figures.problem("fourstate: " + finding)
    figures.line(output, "make -C sim fourstate", "the verdict", r"^fourstate: (PASSED|FAILED)",
                 r"^fourstate: (PASSED)$")
    if not ports:
        figures.problem("fourstate: no port judged")
    return figures


def parse_faults(texts):
    figures = Figures()
    rows = list(csv.reader(io.StringIO(texts["table"])))[1:]
    report = {}
    for line in texts["report"].splitlines():
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if re.fullmatch(r"F\d+", cells[0]) and len(cells) == 7:
            report[cells[0]] = (cells[4], cells[6])
    proved = set(re.findall(r"^(F\d+) equivalent\b", texts["equiv"], re.M))
    applied = figures.line(texts["anchors"], "anchors", "the anchor count", r"^run: .* rows applied",
                           r"^run: (\d+) of (\d+) rows applied$")
    if applied:
        figures.add("anchors found", "%s of %s rows" % applied)
        if applied[0] != applied[1]:
            figures.problem("%d rows lost their anchor" % (int(applied[1]) - int(applied[0])))
    if not rows:
        figures.problem("faults.csv: no rows")
    for row in rows:
        if len(row) != 9:
            figures.problem("faults.csv: malformed row %s" % ",".join(row)[:80])
            continue
        fault, check, status = row[0], row[6], row[7]
        if status == "equivalent":
            verdict = "equivalent, proved" if fault in proved else "equivalent on a written argument, not proved"
            figures.add(fault, "%s (%s)" % (verdict, check))
            continue
        if fault not in report:
            figures.add(fault, "not run: no verdict in the report (%s)" % check)
            figures.problem("%s has no verdict" % fault)
            continue
        verdict, evidence = report[fault]
        figures.add(fault, "%s (%s): %s" % (verdict, check, evidence[:120]))
        if verdict != "caught":
            figures.problem("%s %s" % (fault, verdict))
    return figures


def nextpnr_passed(figures, texts, seed):
    """Whether nextpnr exited with 0. It exits with 1 on a missed clock, so a non-zero
    status only keeps the seed from passing, while a missing record is a problem."""
    status = texts.get("seed%d_nextpnr_status" % seed)
    if status is None:
        figures.problem("seed %d has no nextpnr exit status" % seed)
        return False
    if status.strip() != "0":
        figures.add("seed %d nextpnr exit status" % seed, status.strip()[:20] or "empty")
        return False
    return True


def seed_gates(figures, texts, seed):
    """The FIFO sites of one seed. A check that failed or left no record is a problem
    of the release on any seed."""
    name = "seed%d" % seed
    table, check = texts.get(name + "_fifo"), texts.get(name + "_fifo_status")
    if table is None or check is None:
        figures.problem("seed %d: the FIFO-site check did not run" % seed)
        return "not checked"
    sites = figures.line(table, name + "/fifo_sites.txt", "the FIFO-site count", r"^FIFO block RAMs in their",
                         r"^FIFO block RAMs in their regions: (\d+) of (\d+)$")
    if not sites:
        return "unparsed"
    outside = re.findall(r"^(\S+)\s+\S+\s+OUTSIDE ", table, re.M)
    inside, total = int(sites[0]), int(sites[1])
    if check.strip() != "0" or inside != total or outside or total == 0:
        figures.problem("seed %d: FIFO block RAMs in their regions %d of %d, check status %s%s" % (
            seed, inside, total, check.strip()[:20] or "empty",
            ", outside: " + " ".join(outside[:4]) if outside else ""))
    # Every channel's FIFO has its rows, as many as the others, and the rows make up the count
    rows = re.findall(r"^\S+\s+\S+\s+(?:in|OUTSIDE) channel(\d)_fifo$", table, re.M)
    per_channel = [rows.count(str(channel)) for channel in range(4)]
    if len(set(per_channel)) != 1 or per_channel[0] == 0 or len(rows) != total:
        figures.problem("seed %d: FIFO-site rows per channel %s do not make up the count %d" % (
            seed, "/".join(str(count) for count in per_channel), total))
    return "%d of %d" % (inside, total)


def parse_seeds(texts):
    figures = Figures()
    passing = []
    for seed in SEEDS:
        name = "seed%d" % seed
        text = texts.get(name)
        stall = texts.get(name + "_stall")
        if stall is not None:
            found = re.match(r"STALLED at iteration (\d+) with (\d+) arcs left, .*, limit (\d+) s$", stall.strip())
            if found:
                figures.add("seed %d" % seed, "router stalled at iteration %s with %s arcs left, no new lowest count "
                            "for %s s" % found.groups())
                figures.problem("seed %d stalled in the router" % seed)
            else:
                figures.problem("seed%d/stall.txt: %s" % (seed, stall.strip()[:160] or "empty"))
            continue
        if text is None:
            figures.add("seed %d" % seed, "no timing summary: %s" % texts.get(name + "_error", "not routed"))
            figures.problem("seed %d has no timing summary" % seed)
            continue
        source = name + "/timing.txt"
        result = figures.line(text, source, "the result", r"^Result:", r"^Result: (PASS|FAIL)")
        clocks = re.findall(r"^  (\S+)\s+([\d.]+) MHz of\s+([\d.]+) MHz\s+(PASS|FAIL)$", text, re.M)
        if not clocks:
            figures.problem("%s: no clock lines" % source)
        hold = figures.line(text, source, "the hold violations", r"^nextpnr hold violations",
                            r"^nextpnr hold violations reported: (\d+)$")
        bound = figures.line(text, source, "the hold bound", r"^Hold bound:", r"^Hold bound: worst ([+-][\d.]+) ns")
        loop = figures.line(text, source, "the loop slack", r"^Recursion loop slack:",
                            r"^Recursion loop slack: ([+-][\d.]+) ns")
        # Only the crossing section, since the hold section prints related pairs the same way
        section = re.search(r"^Crossings.*?\n(.*?)^\S", text, re.M | re.S)
        if not section:
            figures.problem("%s: no crossing section" % source)
        crossings = re.findall(r"^  \S+\s+-> \S+\s+.*\s(PASS|FAIL)\s", section.group(1) if section else "", re.M)
        short = ", ".join("%s %s of %s" % (c, a, f) for c, a, f, v in clocks if v != "PASS")
        problems = len(figures.problems)
        sites = seed_gates(figures, texts, seed)
        exited = nextpnr_passed(figures, texts, seed)
        if result and result[0] == "PASS" and exited and len(figures.problems) == problems:
            passing.append(seed)
        figures.add("seed %d" % seed, "%s, %s; hold violations %s, hold bound %s ns, loop slack %s ns, "
                    "crossings %d of %d within bound, FIFO block RAMs in their regions %s" % (
                        result[0] if result else "unparsed", "misses " + short if short else "every clock met",
                        hold[0] if hold else "?", bound[0] if bound else "?", loop[0] if loop else "?",
                        crossings.count("PASS"), len(crossings), sites))
    # The verdict again from the seeds' own records, for the seed that seeds.md marks committed
    marked = re.findall(r"^\| (\d+) \(committed\) \|", texts.get("seeds", ""), re.M)
    if len(marked) != 1:
        figures.problem("seeds.md: %d rows marked committed" % len(marked))
    else:
        committed = int(marked[0])
        own = committed in passing and len(passing) >= 2
        figures.add("verdict from the seed records", "%s, %d of %d other seeds pass" % (
            "committed seed passes" if committed in passing else "committed seed fails",
            len([seed for seed in passing if seed != committed]), len(SEEDS) - 1))
        if not own:
            figures.problem("the seed records do not show the committed seed and one other passing")
    # seeds.md also states the product's bar on a line that begins the same way
    summary = figures.line(texts.get("seeds", ""), "seeds.md", "the verdict", r"^Committed seed (passes|fails)",
                           r"^Committed seed (passes|fails), (\d+) of (\d+) other seeds pass: (met|not met)$")
    if summary:
        figures.add("committed seed", summary[0])
        figures.add("other seeds passing", "%s of %s" % (summary[1], summary[2]))
        if summary[3] != "met":
            figures.problem("the committed seed and one other do not both meet every clock")
    product = figures.line(texts.get("seeds", ""), "seeds.md", "the product's bar", r"^Committed seed and two",
                           r"^Committed seed and two others: (met|not met)$")
    if product:
        figures.add("committed seed and two others", product[0])
    return figures


def parse_bitstream(texts):
    figures = Figures()
    size = figures.line(texts["output"], "make -C flow bitstream", "the bitstream size", r"^bitstream: ",
                        r"^bitstream: (\S+) (\d+) bytes$")
    if size:
        figures.add("bitstream", "%s bytes (%s)" % (size[1], size[0]))
        if int(size[1]) == 0:
            figures.problem("the bitstream is empty")
    return figures


PARSERS = {"ci": parse_ci, "tb-full": parse_tb_full, "coverage": parse_coverage,
           "netlist-smoke": parse_netlist_smoke, "fourstate": parse_fourstate, "faults": parse_faults,
           "seeds": parse_seeds, "bitstream": parse_bitstream}


# Stages
class Stage:
    def __init__(self, name, lane, commands, texts):
        self.name = name
        self.lane = lane
        self.commands = commands
        self.texts = texts
        self.state = "not run"
        self.seconds = 0.0
        self.statuses = []
        self.figures = Figures()
        self.log = None


def committed_seed(tree):
    found = re.search(r"^COMMITTED\s*:?=\s*(\d+)\s*$", (tree / "flow" / "Makefile").read_text(), re.M)
    if not found:
        sys.exit("release: no COMMITTED seed in flow/Makefile")
    return int(found.group(1))


def read(path):
    return path.read_text(errors="replace") if path.is_file() else None


def stages(clone, build, seed):
    flow = build / "flow"
    faults = clone / "build" / "faults"
    bit = flow / "pnr" / ("seed%d" % seed) / "itm_top.bit"

    def output(stage):
        return {"output": read(stage.log) or ""}

    def tb_full(stage):
        texts = output(stage)
        log = read(clone / "build" / "tb" / "logs" / "latency_full_size.log")
        if log is not None:
            texts["latency_full_size"] = log
        return texts

    def fault_texts(stage):
        log = read(stage.log) or ""
        parts = re.split(r"^\$ .*$", log, flags=re.M)
        return {"anchors": parts[1] if len(parts) > 1 else "", "equiv": parts[3] if len(parts) > 3 else "",
                "report": read(faults / "full" / "report.md") or "",
                "table": read(clone / "tools" / "faults" / "faults.csv") or ""}

    def seed_texts(stage):
        texts = {"seeds": read(flow / "pnr" / "seeds.md") or ""}
        for number in SEEDS:
            stall = read(flow / "pnr" / ("seed%d" % number) / "stall.txt")
            if stall is not None:
                texts["seed%d_stall" % number] = stall
            for key, file in (("_fifo", "fifo_sites.txt"), ("_fifo_status", "fifo_sites.status"),
                              ("_nextpnr_status", "nextpnr.status")):
                record = read(flow / "pnr" / ("seed%d" % number) / file)
                if record is not None:
                    texts["seed%d%s" % (number, key)] = record
            text = read(flow / "pnr" / ("seed%d" % number) / "timing.txt")
            if text is not None:
                texts["seed%d" % number] = text
            else:
                log = read(flow / "pnr" / ("seed%d" % number) / "nextpnr.log") or ""
                error = re.search(r"^ERROR: (.*)$", log, re.M)
                texts["seed%d_error" % number] = error.group(1) if error else "no nextpnr error line"
        return texts

    return [
        Stage("ci", "main", [["make", "-j4", "ci"]], output),
        Stage("tb-full", "main", [["make", "-C", "tb", "full"]], tb_full),
        Stage("coverage", "main", [["make", "-C", "tb", "coverage"]], output),
        Stage("netlist-smoke", "smoke", [["make", "-C", "sim", "netlist-smoke"]], output),
        Stage("fourstate", "main", [["make", "-C", "sim", "fourstate", "BUILD=%s" % (clone / "build" / "sim")]],
              output),
        Stage("faults", "main", [["make", "-C", "tools/faults", "anchors"],
                                 ["make", "-C", "tools/faults", "full", "JOBS=3"],
                                 ["make", "-C", "tools/faults", "equiv"]], fault_texts),
        Stage("seeds", "flow", [["make", "-C", "flow", "seeds", "BUILD=%s" % flow, "PNR_LIMIT=%d" % PNR_LIMIT]],
              seed_texts),
        Stage("bitstream", "flow", [["make", "-C", "flow", "bitstream", "SEED=%d" % seed, "BUILD=%s" % flow],
                                    ["stat", "-c", "bitstream: %n %s bytes", str(bit)]], output),
    ]


def run_stage(stage, clone, logs):
    stage.log = logs / (stage.name + ".log")
    stage.state = "running"
    start = time.time()
    with open(stage.log, "w") as log:
        for command in stage.commands:
            log.write("$ %s\n" % " ".join(command))
            log.flush()
            try:
                process = subprocess.Popen(command, cwd=clone, stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True, env=STAGE_ENVIRONMENT)
            except OSError as error:
                log.write("release: %s\n" % error)
                stage.statuses.append(127)
                continue
            try:
                status = process.wait(timeout=max(1, STAGE_LIMIT - (time.time() - start)))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                log.write("release: stopped after the stage limit of %d s\n" % STAGE_LIMIT)
                status = 124
            log.write("release: exit status %d\n" % status)
            log.flush()
            stage.statuses.append(status)
    stage.seconds = time.time() - start
    try:
        stage.figures = PARSERS[stage.name](stage.texts(stage))
    except Exception as error:  # a parser crash is a failed check, never a pass
        stage.figures = Figures()
        stage.figures.problem("parser crashed: %r" % error)
    # Failed commands go first in the record, each with the first line of its output
    # that says why
    segments = re.split(r"^\$ .*$", read(stage.log) or "", flags=re.M)[1:]
    failures = []
    for index, (command, status) in enumerate(zip(stage.commands, stage.statuses)):
        if status == 0:
            continue
        reason = failure_reason(segments[index] if index < len(segments) else "")
        failures.append("`%s` exited with status %d%s" % (" ".join(command), status,
                                                        ": " + reason if reason else ""))
    stage.figures.problems[:0] = failures
    stage.state = "failed" if stage.figures.problems else "passed"
    print("release: %-14s %s in %.0f min" % (stage.name, stage.state, stage.seconds / 60), flush=True)


MAKE_ERROR = re.compile(r"^make(?:\[(\d+)\])?: \*\*\* \[(?:(\S+?:\d+): )?([^\]]+)\] (.*)$")


def failure_reason(text):
    """The innermost make targets that failed, named by the command that made them, or else
    the first line of the output that says why.

    A test that plants a fault prints its expected FAIL line like any other, so a FAIL line
    is only the reason when no make target failed."""
    lines = text.splitlines()
    errors = []
    for line in lines:
        match = MAKE_ERROR.match(line)
        if match:
            errors.append({"level": int(match.group(1) or 0), "target": match.group(3),
                           "where": ", ".join(part for part in (match.group(2), match.group(4)) if part),
                           "parent": None, "outer": False})

    # make reports a failed sub-make after the sub-make's own error, one level up
    for index, error in enumerate(errors):
        child = next((earlier for earlier in reversed(errors[:index])
                      if earlier["level"] == error["level"] + 1 and earlier["parent"] is None), None)
        if child is not None:
            child["parent"] = error
            error["outer"] = True

    names = []
    for error in [error for error in errors if not error["outer"]][:3]:
        # The echoed recipe line that started this make names it best, where it is the only one
        echoes = [line.strip() for line in lines if line.split()[:1] == ["make"] and error["target"] in line.split()[1:]]
        name = "`%s`" % echoes[0] if len(set(echoes)) == 1 else "make target `%s`" % error["target"]
        if len(set(echoes)) != 1 and error["parent"]:
            name += " under `%s`" % error["parent"]["target"]
        names.append("%s failed (%s)" % (name, error["where"]))
    if names:
        return "; ".join(names)[:240]

    for pattern in (r"^%Error.*$", r"^(ERROR|FAIL)\b.*$", r"^.*No such file.*$", r"^make.*\*\*\*.*$"):
        found = re.search(pattern, text, re.M)
        if found:
            return found.group(0).strip()[:160]
    return None


def write_record(path, commit, dirty, clone, all_stages, started):
    failed = [s for s in all_stages if s.state == "failed"]
    skipped = [s for s in all_stages if s.state == "not run"]
    lines = ["# Release run of %s" % commit, ""]
    lines.append("Started %s UTC on a clean clone in `%s`, finished %s UTC." % (
        started, clone, datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")))
    if dirty:
        lines.append("The checkout it was started from had uncommitted changes, which are not in this run.")
    lines.append("")
    lines.append("| Stage | Result | Time | Log |")
    lines.append("|---|---|---|---|")
    for stage in all_stages:
        lines.append("| %s | %s | %s | %s |" % (
            stage.name, stage.state, "%.0f min" % (stage.seconds / 60) if stage.log else "-",
            "`%s`" % stage.log if stage.log else "-"))
    lines.append("")
    lines.append("Result: %s" % ("PASS" if not failed and not skipped else "FAIL"))
    if failed:
        lines += ["", "Failed:", ""]
        lines += ["- %s: %s" % (s.name, "; ".join(s.figures.problems[:3]) +
                                (" and %d more" % (len(s.figures.problems) - 3) if len(s.figures.problems) > 3 else ""))
                  for s in failed]
    if skipped:
        lines += ["", "Not run: %s." % ", ".join(s.name for s in skipped)]
    for stage in all_stages:
        lines += ["", "## %s" % stage.name, ""]
        lines.append("Commands: %s" % "; ".join("`%s`" % " ".join(c) for c in stage.commands))
        lines.append("")
        if stage.state == "not run":
            lines.append("Not run, because it was left out with --only.")
            continue
        if stage.figures.rows:
            lines += ["| Figure | Value |", "|---|---|"]
            lines += ["| %s | %s |" % (name, value.replace("|", "/")) for name, value in stage.figures.rows]
            lines.append("")
        for problem in stage.figures.problems:
            lines.append("- FAIL: %s" % problem)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "release"))
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--serial", action="store_true", help="run the stages one after another")
    parser.add_argument("--only", nargs="*", help="stages to run, the others are recorded as not run")
    parser.add_argument("--parse", metavar="STAGE", help="parse logs only: --parse STAGE NAME=FILE ...")
    parser.add_argument("--reason", metavar="LOG", help="print the reason that the record gives a failed stage's log")
    parser.add_argument("texts", nargs="*")
    args = parser.parse_args()

    if args.reason:
        reason = failure_reason(pathlib.Path(args.reason).read_text(errors="replace"))
        print("reason: %s" % reason if reason else "reason: none found")
        return 0 if reason else 1

    # Parsing only
    if args.parse:
        if args.parse not in PARSERS:
            sys.exit("release: unknown stage %s" % args.parse)
        texts = {}
        for item in args.texts:
            name, _, path = item.partition("=")
            texts[name] = pathlib.Path(path).read_text(errors="replace")
        figures = PARSERS[args.parse](texts)
        for name, value in figures.rows:
            print("%s: %s" % (name, value))
        for problem in figures.problems:
            print("FAIL %s" % problem)
        return 1 if figures.problems else 0

    # Clean clone
    build = pathlib.Path(args.build).resolve()
    commit = subprocess.run(["git", "rev-parse", args.commit], cwd=ROOT, capture_output=True, text=True,
                            check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip() != ""
    clone = build / "checkout"
    logs = build / "logs"
    if build.exists():
        subprocess.run(["rm", "-rf", str(build)], check=True)
    logs.mkdir(parents=True)
    subprocess.run(["git", "clone", "-q", "--no-checkout", str(ROOT), str(clone)], check=True)
    subprocess.run(["git", "-C", str(clone), "checkout", "-q", commit], check=True)
    started = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")

    all_stages = stages(clone, build, committed_seed(clone))
    selected = [s for s in all_stages if not args.only or s.name in args.only]
    if args.only and len(selected) != len(args.only):
        sys.exit("release: unknown stage in --only")
    print("release: commit %s, clone %s" % (commit, clone), flush=True)

    # Lanes run side by side, each in record order
    lanes = {}
    for stage in selected:
        lanes.setdefault("all" if args.serial else stage.lane, []).append(stage)
    threads = [threading.Thread(target=lambda lane: [run_stage(s, clone, logs) for s in lane], args=(lane,))
               for lane in lanes.values()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    record = build / "record.md"
    write_record(record, commit, dirty, clone, all_stages, started)
    failed = [s.name + ("" if s.state == "failed" else " (not run)") for s in all_stages if s.state != "passed"]
    print("release: record in %s" % record)
    print("release: %s" % ("PASS" if not failed else "FAIL, " + ", ".join(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
