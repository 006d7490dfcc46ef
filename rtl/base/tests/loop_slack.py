#!/usr/bin/env python3
"""Recursion loop arrival and slack from a nextpnr detailed timing report."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--period", type=float, required=True, help="processing clock period in ns")
    parser.add_argument("--setup", type=float, default=0.17, help="block RAM address setup in ns")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        sys.exit("loop_slack: report has no detailed_net_timings")

    # The loop is every net from a loop adder into a range table address pin. Both passes
    # share the tables, so each loop is named by the pass of its adder.
    worst = {}
    for net in report["detailed_net_timings"]:
        if ".u_loop_adder" not in net["driver"]:
            continue
        instance = net["driver"].split(".u_loop_adder")[0]
        for endpoint in net["endpoints"]:
            if ".phi_table" not in endpoint["cell"] or not endpoint["port"].startswith("AD"):
                continue
            arrival = endpoint["delay"][1]
            if instance not in worst or arrival > worst[instance][0]:
                worst[instance] = (arrival, f"{endpoint['cell']}.{endpoint['port']}")

    if set(worst) != {"u_horizontal.u_causal", "u_horizontal.u_anticausal"}:
        sys.exit(f"loop_slack: expected the causal and anti-causal loops, found {sorted(worst)}")

    failed = False
    for instance, (arrival, where) in sorted(worst.items()):
        slack = args.period - arrival - args.setup
        print(f"Recursion loop {instance}: arrival {arrival:.3f} ns at {where}, slack {slack:+.3f} ns "
              f"at {args.period:.3f} ns")
        failed |= slack < 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
