#!/usr/bin/env python3
"""Stand-in for nextpnr in stall-test: copies a router log line by line, then hangs for a while."""

import sys
import time

source, log, hang = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as lines, open(log, "w") as output:
    for line in lines:
        output.write(line)
        output.flush()
        time.sleep(0.02)
time.sleep(hang)
