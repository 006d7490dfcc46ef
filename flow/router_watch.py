#!/usr/bin/env python3
"""Stop a router1 run that no longer gains arcs, and record where it stood."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

STATUS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|\s*$")
STATUS_LIKE = re.compile(r"^Info:\s+\d+ \|")

# Exit status of a run ended for a stall, next to timeout's 124
STALLED = 3
UNWATCHED = 4


class Progress:
    """The lowest count of arcs left so far, and when the router reached it."""

    def __init__(self, limit):
        self.limit = limit
        self.lowest = None
        self.lowest_iteration = None
        self.lowest_seconds = None
        self.last = None
        self.finished = False

    def parse(self, line, number):
        """Iteration, arcs left and router seconds of a status line, or None for any other line."""
        match = STATUS.match(line)
        if not match:
            # Timing analysis and the writing of the outputs follow, which can take minutes
            if line.startswith("Info: Router1 time"):
                self.finished = True
            if STATUS_LIKE.match(line):
                raise ValueError(f"line {number}: unparsed router status line: {line.strip()}")
            return None
        status = (int(match.group(1)), int(match.group(6)), float(match.group(8)))
        if self.last and (status[0] <= self.last[0] or status[2] < self.last[2]):
            raise ValueError(f"line {number}: iteration or time goes back: {line.strip()}")
        return status

    def update(self, status):
        """Take a status line, or return False when it came after the limit had run out."""
        if self.stalled(status[2]):
            return False
        self.last = status
        if self.lowest is None or status[1] < self.lowest:
            self.lowest_iteration, self.lowest, self.lowest_seconds = status
        return True

    def stalled(self, now):
        return not self.finished and self.lowest is not None and now - self.lowest_seconds >= self.limit

    def verdict(self, now):
        iteration, left, _ = self.last
        return (f"STALLED at iteration {iteration} with {left} arcs left, the lowest count {self.lowest} "
                f"was reached at iteration {self.lowest_iteration} ({self.lowest_seconds:.0f} s of routing), "
                f"stopped at {now:.0f} s, limit {self.limit:.0f} s")


def replay(args):
    progress = Progress(args.stall)
    try:
        handle = open(args.replay, errors="replace")
    except OSError as error:
        sys.exit(f"router_watch: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            try:
                status = progress.parse(line, number)
            except ValueError as error:
                sys.exit(f"router_watch: {args.replay} {error}")
            # A line that comes after the limit had run out would never have been read
            if status is not None and not progress.update(status):
                print(progress.verdict(progress.lowest_seconds + progress.limit))
                return STALLED
    if progress.last is None:
        sys.exit(f"router_watch: {args.replay} has no router status lines")
    iteration, left, seconds = progress.last
    print(f"no stall: {left} arcs left at iteration {iteration} ({seconds:.0f} s), the lowest count {progress.lowest} "
          f"was reached at {progress.lowest_seconds:.0f} s")
    return 0


def watch(args):
    progress = Progress(args.stall)
    child = subprocess.Popen(args.command, start_new_session=True)

    def stop(signum=signal.SIGTERM):
        try:
            os.killpg(child.pid, signum)
        except ProcessLookupError:
            return
        try:
            child.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(child.pid, signal.SIGKILL)
            child.wait()

    # The child has a session of its own, so a stop of the make above must be passed on
    def forward(signum, frame):
        stop()
        sys.exit(128 + signum)

    for signum in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(signum, forward)

    def stalled(now):
        verdict = progress.verdict(now)
        stop()
        with open(args.record, "w") as record:
            record.write(verdict + "\n")
        print(f"router_watch: {verdict}", file=sys.stderr)
        return STALLED

    handle = None
    pending = ""
    number = 0
    seen = None
    while True:
        finished = child.poll() is not None
        if handle is None and os.path.exists(args.log):
            handle = open(args.log, errors="replace")
        if handle:
            pending += handle.read()
            *lines, pending = pending.split("\n")
            for line in lines:
                number += 1
                try:
                    status = progress.parse(line, number)
                except ValueError as error:
                    # The run goes on so that its figures are written, but without the rule it fails
                    problem = f"UNWATCHED {args.log} {error}"
                    with open(args.record, "w") as record:
                        record.write(problem + "\n")
                    print(f"router_watch: {problem}", file=sys.stderr)
                    return child.wait() or UNWATCHED
                if status is None:
                    continue
                if not progress.update(status):
                    return stalled(progress.lowest_seconds + progress.limit)
                seen = time.monotonic()
        if finished:
            return child.returncode

        # Router time now: the last status line's figure and the wall time since it was read
        if seen is not None and progress.stalled(progress.last[2] + time.monotonic() - seen):
            return stalled(progress.last[2] + time.monotonic() - seen)
        time.sleep(args.poll)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stall", type=float, required=True,
                        help="seconds of routing without a new lowest count of arcs left that make a stall")
    parser.add_argument("--replay", help="judge a finished log and print the verdict")
    parser.add_argument("--log", help="nextpnr log of the command to watch")
    parser.add_argument("--record", help="file for the stall line")
    parser.add_argument("--poll", type=float, default=10.0, help="seconds between reads of the log")
    parser.add_argument("command", nargs="*", help="after --, the nextpnr command line")
    args = parser.parse_args()
    if args.stall <= 0:
        parser.error("--stall must be positive")
    if args.replay:
        return replay(args)
    if not (args.log and args.record and args.command):
        parser.error("--log, --record and a command are needed to watch a run")
    return watch(args)


if __name__ == "__main__":
    sys.exit(main())
