#!/usr/bin/env python3
"""Runs the top-level testbench scenarios and prints one line per test and a summary."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKOUT = ROOT

# Name, build variant (a PLL phase, or the folder of another build), plusargs, expected verdict
CI_TESTS = [
    ("co_timed", 0, [], "pass"),
    ("co_timed_phase1", 1, ["+test=co_timed"], "pass"),
    ("output_parity", 0, [], "pass"),
    ("offset_clocks", 0, [], "pass"),
    ("refresh_contention", 0, ["+h_active=128"], "pass"),
    ("pulled_input_clock_stop", 0, [], "pass"),
    ("pulled_input_clock_running", 0, [], "pass"),
    ("corrupted_timing_codes", 0, [], "pass"),
    ("malformed_descriptors", 0, [], "pass"),
    ("truncated_upload_single_read", 0, [], "pass"),
    ("truncated_upload_traffic", 0, [], "pass"),
    ("range_table_bounds", 0, [], "pass"),
    ("reset_vin0", 0, [], "pass"),
    ("reset_vin3", 1, [], "pass"),
    ("reset_proc", 0, [], "pass"),
    ("reset_vout", 1, [], "pass"),
    ("reset_sdram", 0, [], "pass"),
    ("reset_host", 0, [], "pass"),
    ("proc_reset_during_copy_entries", 0, [], "pass"),
    ("proc_reset_during_copy_commit", 0, [], "pass"),
    ("proc_reset_during_copy_after", 0, [], "pass"),
    ("bridge_pins", 0, [], "pass"),
    ("drifting_input", 0, [], "pass"),
    ("interrupts", 0, [], "pass"),
    ("vin0_reset_write_in_flight", 0, [], "pass"),
    ("table_parity_resets", 1, [], "pass"),
    ("i2c_no_acknowledge", 0, [], "pass"),
    ("input_59_94", 0, [], "pass"),
    ("accept_window_edges", 1, [], "pass"),
    ("vin_register_near_timeout", 0, [], "pass"),
    ("sdram_deadline_miss", 0, [], "pass"),
    ("host_reset_then_write", 0, [], "pass"),
    ("proc_reset_read_in_flight", 1, [], "pass"),
    ("proc_reset_every_phase", 0, [], "pass"),
    ("upload_with_register_writes", 0, [], "pass"),
    ("upload_with_register_writes_reset", 1, [], "pass"),
    ("host_reset_during_copy", 0, [], "pass"),
    ("force_black", 0, [], "pass"),
    ("force_black_mid_frame", 1, [], "pass"),
    ("first_access_after_reset_vout", 1, [], "pass"),
    ("first_access_after_reset_sdram", 0, [], "pass"),
    ("first_access_after_reset_host", 0, [], "pass"),
    ("accept_window_upper_edge", 0, ["+h_active=128"], "pass"),
    ("decoder_lock_edges", 0, [], "pass"),
    ("decoder_lock_edges_phase1", 1, ["+test=decoder_lock_edges"], "pass"),
    ("channel_enable", 1, [], "pass"),
    ("row_handshake_cool_down", 0, [], "pass"),
    ("rolloff_enable_alone", 0, ["+h_active=128", "+v_active=32", "+v_total=40"], "pass"),
    ("rolloff_dark_edge", 1, [], "pass"),
    ("rolloff_ceiling_above_transfer", 0, [], "pass"),
    ("rolloff_write_window", 0, [], "pass"),
    ("rolloff_saturated_highlight", 1, [], "pass"),
    ("rolloff_limits", 0, [], "pass"),
    ("rolloff_input_return", 1, [], "pass"),
    ("rolloff_proc_reset", 0, [], "pass"),
    ("rolloff_count", 1, [], "pass"),
    ("curve_upload_model", 0, [], "pass"),
    ("range_contraction_upload", 0, [], "pass"),
    ("range_contraction_registers", 1, [], "pass"),
    ("flat_after_edge", 0, ["+v_active=64", "+v_total=72"], "pass"),
    ("steep_flat_tables", 1, [], "pass"),
    ("range_slope_upload", 0, [], "pass"),
    ("range_slope_registers", 1, [], "pass"),
    ("horizontal_ramp", 1, [], "pass"),
    ("range_swap_before_frame", 0, [], "pass"),
    ("range_swap_mid_line", 1, [], "pass"),
    ("sdram_miss_interrupt", 1, [], "pass"),
    ("loss_in_blanking", 0, ["+h_active=128", "+v_total=30", "+v_start=8"], "pass"),
    ("horizontal_ramp_release_1_2_must_fail", "release_1_2", ["+test=horizontal_ramp"], "fail"),
    ("range_copy_bound_must_fail", 1, ["+test=range_slope_registers", "+range_copy_clocks=1000"], "fail"),
    ("checker_must_fail", 0, [], "fail"),
    ("line_numbers_must_fail", 0, ["+test=co_timed", "+checker_fault=2"], "fail"),
    ("answer_address_must_fail", 0, ["+test=co_timed", "+checker_fault=3"], "fail"),
    ("sdram_trcd_must_fail", 0, ["+test=co_timed", "+sdram_trcd=4"], "fail"),
    ("sdram_read_early_must_fail", 0, ["+test=co_timed", "+sdram_read_delay=3000"], "fail"),
    ("sdram_count_must_fail", 0, ["+test=co_timed", "+sdram_drop_beat"], "fail"),
]

# Each test named here, run once more with one expectation turned wrong (+expect_wrong),
# must fail on that check
WRONG_EXPECTATION = {
    "accept_window_edges": "check failed: inside input locked",
    "vin_register_near_timeout": "check failed: write answered 0 with the cut not seen",
    "sdram_deadline_miss": "check failed: SDRAM_MISSES",
    "host_reset_then_write": "check failed: second write answered",
    "proc_reset_read_in_flight": "check failed: phase 0: next read answered",
    "proc_reset_every_phase": "read answered CH_CONTROL",
    "upload_with_register_writes": "check failed: register write 0 answered",
    "upload_with_register_writes_reset": "check failed: entry",
    "host_reset_during_copy": "check failed: entry",
    "force_black": "frame after the clear is",
    "force_black_mid_frame": "frame after the clear is",
    "first_access_after_reset_vout": "held across the reset answered",
    "first_access_after_reset_sdram": "held across the reset answered",
    "first_access_after_reset_host": "SCRATCH read",
    "refresh_contention": "served a writer last with a refresh inside",
    "accept_window_upper_edge": "check failed: inside input locked",
    "decoder_lock_edges": "check failed: input 1: first frame flag at",
    "channel_enable": "entered searching",
    "row_handshake_cool_down": "writer frame flags fell in a cool-down",
    "rolloff_enable_alone": "peak base shown at code",
    "rolloff_dark_edge": "code 65 pixels shown above code 65",
    "rolloff_ceiling_above_transfer": "show one flat code",
    "rolloff_write_window": "pairs differ",
    "rolloff_saturated_highlight": "components above E'(P)",
    "rolloff_limits": "CH_OUTPUT_PEAK 0x167d after a write of 0x7fff",
    "rolloff_input_return": "first frame after the return",
    "rolloff_proc_reset": "after the reset: CH_CONTROL",
    "rolloff_count": "round 4: channel 0 CH_ROLLOFF_COUNT",
    "curve_upload_model": "does not follow table",
    "range_contraction_upload": "phi(0) = 0: upload answered result 0",
    "range_contraction_registers": "phi(0) = 0: first CH_RANGE entry answered 4 is -1",
    "flat_after_edge": "frames differ from the model",
    "steep_flat_tables": "does not follow table",
    "range_slope_upload": "a rise of 7 at d = 40: upload answered result 0",
    "range_slope_registers": "rise of 8: first CH_RANGE entry answered 4 is -1",
    "range_swap_before_frame": "new table first used by the base of frame start",
    "sdram_miss_interrupt": "IRQ_STATUS bit 8 is 1 after the first miss",
    "loss_in_blanking": "line 1: first locked frame after searching is",
}
for _name, _variant, _args, _ in list(CI_TESTS):
    if _name in WRONG_EXPECTATION:
        CI_TESTS.append((_name + "_must_fail", _variant, [f"+test={_name}", "+expect_wrong"] + _args, "fail"))

# What a test that must fail has to report, so that it fails for its own reason
MUST_FAIL_MARKERS = {
    "checker_must_fail": "pairs differ",
    "line_numbers_must_fail": "where",
    "answer_address_must_fail": "names address",
    "sdram_trcd_must_fail": "activate to read or write after 3 clocks",
    "sdram_read_early_must_fail": "pairs differ",
    "sdram_count_must_fail": "SDRAM port 0 moved",
    "horizontal_ramp_release_1_2_must_fail": "frames differ from the model",
    "range_copy_bound_must_fail": "range swap still pending 4 frames after the commit",
}
MUST_FAIL_MARKERS.update({name + "_must_fail": marker for name, marker in WRONG_EXPECTATION.items()})

FULL_TESTS = CI_TESTS + [
    ("co_timed_stalls", 0, ["+test=co_timed", "+usb_stall=30", "+frames=30"], "pass"),
    ("latency_full_size", 0, ["+test=co_timed", "+h_total=2200", "+h_active=1920", "+v_total=1125",
                              "+v_active=1080", "+v_start=41", "+frames=3", "+limit_us=400000", "+rolloff"], "pass"),
    ("sdram_deadline_miss_hold", 0, ["+limit_us=25000"], "pass"),
]


def base_absent():
    with open(os.path.join(ROOT, "rtl/top/files.f")) as f:
        return any("stubs/base_layer.sv" in line for line in f)


def run(test, build, coverage, timeout):
    name, variant, plusargs, expected = test
    folder = variant if isinstance(variant, str) else f"phase{variant}"
    binary = os.path.join(os.path.abspath(build), "coverage" if coverage else folder, "Vtb_top")
    args = [binary] + (plusargs if any(a.startswith("+test=") for a in plusargs) else [f"+test={name}"] + plusargs)
    if base_absent():
        args.append("+base_absent")
    log_dir = os.path.join(build, "logs")
    os.makedirs(log_dir, exist_ok=True)
    if coverage:
        args.append(f"+verilator+coverage+file+{os.path.join(build, 'coverage', name + '.dat')}")
    start = time.time()
    try:
        result = subprocess.run(args, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except FileNotFoundError:
        output = f"FAIL {name}: no binary {binary}\n"
    except subprocess.TimeoutExpired as e:
        output = (e.stdout or b"").decode() if isinstance(e.stdout, bytes) else (e.stdout or "")
        output += f"\nFAIL {name}: wall-clock limit of {timeout} s\n"
    with open(os.path.join(log_dir, name + ".log"), "w") as f:
        f.write(" ".join(args) + "\n" + output)
    verdicts = re.findall(r"^(PASS|FAIL) ", output, re.M)
    verdict = verdicts[-1].lower() if verdicts else "fail"
    # A test that must fail counts only when it fails for its own reason
    if expected == "fail" and verdict == "fail" and MUST_FAIL_MARKERS[name] not in output:
        verdict = "fail for another reason"
    timing = re.findall(r"^timing: (.*)$", output, re.M)
    reason = ""
    failed = re.findall(r"^FAIL .*$", output, re.M)
    if failed:
        reason = failed[-1]
    elif not verdicts:
        reason = "no verdict line (crash or abort)"
    return name, verdict, expected, time.time() - start, timing[-1] if timing else "", reason


def known_misses():
    names = set()
    path = os.path.join(CHECKOUT, "known_misses.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if words[:1] == ["tb"] and len(words) == 2:
                    names.add(words[1])
    return names


# Tests run on both processing phases, with the name of the line that compares them.
# proc_phase_parity must stay last, because the release parser reads the summary from
# the line right after it.
PHASE_TWINS = [
    ("decoder_lock_phase_parity", "decoder_lock_edges", "decoder_lock_edges_phase1"),
    ("proc_phase_parity", "co_timed", "co_timed_phase1"),
]


def phase_twins_same(results):
    return {parity: results[first][2] != "" and results[first][2] == results[second][2]
            for parity, first, second in PHASE_TWINS if first in results and second in results}


def same_phase_ok(results):
    return all(phase_twins_same(results).values())


def main():
    global ROOT
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--root", default=ROOT, help="tree whose rtl/tables and file list the binaries were built from")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--set", choices=["ci", "full"], default="ci")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--only", nargs="*")
    # The release runs the set beside four place-and-route seeds, where the slowest
    # must-fail runs passed 300 s
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    ROOT = os.path.abspath(args.root)
    tests = CI_TESTS if args.set == "ci" else FULL_TESTS
    if args.only:
        tests = [t for t in tests if t[0] in args.only]
    if args.coverage:
        tests = [t for t in tests if t[3] == "pass"]
    timeout = args.timeout if args.set == "ci" else 3600

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, t, args.build, args.coverage, timeout) for t in tests]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, expected, seconds, timing, reason = future.result()
            results[name] = (verdict, expected, timing)
            ok = verdict == expected
            note = "" if expected == "pass" else f" (must fail, {verdict}ed)"
            print(f"{'PASS' if ok else 'FAIL'} {name}{note} {seconds:.0f} s" + ("" if ok else f"  [{reason}]"),
                  flush=True)

    passed = sum(1 for v, e, _ in results.values() if v == e)
    failed = len(results) - passed

    # A listed miss still fails and is counted as failed, but does not fail the run, and an
    # entry whose test now passes does, so the list cannot go stale
    known = known_misses()
    unlisted = [n for n, (v, e, _) in results.items() if v != e and n not in known]
    stale = [n for n, (v, e, _) in results.items() if v == e and n in known]
    for name in sorted(n for n in known if n in results and n not in stale):
        print(f"KNOWN MISS {name} (listed in known_misses.txt and the README)")
    for name in stale:
        print(f"FAIL {name} passes but is listed as a known miss, remove the entry")

    # The SAV position and latency must not depend on the processing clock's phase
    same_phase = phase_twins_same(results)
    for parity, first, second in PHASE_TWINS:
        if parity in same_phase:
            same = same_phase[parity]
            print(f"{'PASS' if same else 'FAIL'} {parity} ({results[first][2]} and {results[second][2]})")
            passed += same
            failed += not same

    print(f"{passed} passed, {failed} failed")
    return 0 if not unlisted and not stale and same_phase_ok(results) else 1


if __name__ == "__main__":
    sys.exit(main())
