#!/usr/bin/env python3
import argparse
import os
import sys


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as pending:
            for line in pending:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def violations(path):
    with open(path) as report:
        return sum(1 for line in report if line.startswith("violation type"))


def main():
    parser = argparse.ArgumentParser(description="Judge the routed layout of the flow.")
    parser.add_argument("--reports", required=True, help="the flow's build folder")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", default="eco", help="the stage folder that holds the last reports")
    args = parser.parse_args()

    summary = {}
    with open(os.path.join(args.reports, args.stage, "reports", "summary.txt")) as lines:
        for line in lines:
            name, value = line.split()
            summary[name] = float(value)

    # the ECO's route replaces the first one's where it ran
    drc = os.path.join(args.reports, args.stage, "reports", "drc.rpt")
    if not os.path.exists(drc) and args.stage == "eco":
        drc = os.path.join(args.reports, "route", "reports", "drc.rpt")
    found = {
        "flow_router_drc": (violations(drc), f"{violations(drc)} router violations"),
        "flow_unrouted": (summary["unrouted_nets"], f"{summary['unrouted_nets']:.0f} unrouted nets"),
        "flow_setup": (summary["setup_ps"] < 0, f"setup slack {summary['setup_ps']} ps"),
        "flow_hold": (summary["hold_ps"] < 0, f"hold slack {summary['hold_ps']} ps"),
    }
    pending = pending_keys(args.pending)
    failed = 0
    for key, (bad, text) in found.items():
        if not bad:
            state = "pass"
        elif key in pending:
            state = "pending"
        else:
            state = "FAIL"
            failed += 1
        print(f"{key:18} {state:8} {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
