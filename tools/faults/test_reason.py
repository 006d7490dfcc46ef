#!/usr/bin/env python3
"""The evidence that run.py quotes for a caught fault, on logs typed in from real checks."""

import pathlib
import sys
import tempfile

import run

CASES = [
    ("assertion after passing cases",
     ["r1_steps                 106968 checks      0 mismatches pass",
      "r2_ramps                 106968 checks      0 mismatches pass",
      "[0] %Error: base_table_copy.sv:235: Assertion failed in TOP.base_layer_wrap.u_base.u_copy",
      "make: *** [Makefile:41: run] Error 1"],
     "[0] %Error: base_table_copy.sv:235: Assertion failed in TOP.base_layer_wrap.u_base.u_copy"),
    ("first mismatch of a failing case",
     ["r1_steps                 106968 checks      0 mismatches pass",
      "  mismatch: stored word (frame, row, column) (2, 0, 5)",
      "table_swap              1203311 checks      4 mismatches FAIL",
      "1 of 15 cases failed"],
     "mismatch: stored word (frame, row, column) (2, 0, 5)"),
    ("verdict ahead of a count",
     ["failed packets",
      "host_link: 901 checks, 1 failures",
      "FAIL at 81234000: statistics bin 17 of channel 2 wrong"],
     "FAIL at 81234000: statistics bin 17 of channel 2 wrong"),
    ("pin table",
     ["check_pins: vout3_data[0]: ball T32 is in bank 3, table says 6",
      "check_pins: 245 pins (168 video, 39 SDRAM, 26 bridge, 12 other), 1 errors"],
     "check_pins: vout3_data[0]: ball T32 is in bank 3, table says 6"),
    ("failing make target alone",
     ["make: Entering directory '/tmp/tree/rtl/video'",
      "0 of 3 cases failed",
      "make: *** [Makefile:27: test_decode_fault] Error 1"],
     "make: *** [Makefile:27: test_decode_fault] Error 1"),
    ("no failing line",
     ["fourstate: 59669 port values judged", "fourstate: PASSED"],
     "no line reports a failure, the log ends: fourstate: 59669 port values judged / fourstate: PASSED"),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, lines, wanted in CASES:
            log = pathlib.Path(folder) / "check.log"
            log.write_text("$ make -C somewhere run\n" + "\n".join(lines) + "\n\nrun.py: exit status 2\n")
            got = run.reason(log)
            if got != wanted:
                print("test_reason: FAIL %s, quoted %r" % (name, got))
                failed += 1
    print("test_reason: %d of %d logs quoted wrongly" % (failed, len(CASES)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
