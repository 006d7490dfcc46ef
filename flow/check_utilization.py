#!/usr/bin/env python3
"""Fail when a nextpnr log shows a resource used beyond what the device has."""

import re
import sys

with open(sys.argv[1]) as handle:
    log = handle.read()
rows = re.findall(r"^Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+\d+%$", log, re.MULTILINE)
if not rows:
    sys.exit(f"check_utilization: no utilisation table in {sys.argv[1]}")
over = [(kind, int(used), int(available)) for kind, used, available in rows if int(used) > int(available)]
for kind, used, available in over:
    print(f"check_utilization: {kind} needs {used} of {available}")
sys.exit(1 if over else 0)
