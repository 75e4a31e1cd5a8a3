#!/usr/bin/env python3
"""Predict the power saved by each clock gate from the ungated power table and the gates' enable activity."""

import argparse
import collections
import csv
import re
import sys

INDEX = re.compile(r"\[\d+\]")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MACRO_PINS = {"clk": 1, "wclk": 2, "rclk": 2}


def base_name(name):
    name = name.lstrip("\\").strip()
    return name.split("$")[0]


def read_netlist(path):
    gates = {}
    sinks = collections.defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\").strip()
        if cell.startswith("ICG"):
            if "GCLK" not in pins:
                sys.exit(f"{path}: gate {name} has no GCLK connection")
            gates[name] = pins["GCLK"]
            continue
        for pin in ("CLK", "clk", "wclk", "rclk"):
            if pin in pins:
                sinks[pins[pin]].append((cell, name, pin))
    if not gates:
        sys.exit(f"{path}: no clock gates found")
    return gates, sinks


def group_name(name):
    return re.sub(r"(\[\*\])+", "[*]", INDEX.sub("[*]", base_name(name)))


def read_power(path):
    """Each macro's own figure, and each register group's mean per flop, since packed arrays renumber bits."""
    power = {}
    groups = collections.defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                cell = row["cell"]
                internal = float(row["internal_w"])
            except (KeyError, ValueError):
                sys.exit(f"{path}: unreadable row {row}")
            if cell.startswith(("fakeram", "fakeregfile")):
                power[base_name(row["instance"])] = (cell, internal)
            elif cell.startswith(("SDF", "DFF")):
                groups[group_name(row["instance"])].append(internal)
    if not power or not groups:
        sys.exit(f"{path}: no macros or no registers")
    for name, values in groups.items():
        power[name] = ("register", sum(values) / len(values))
    return power


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] != "gate":
                continue
            activity[row["instance"]] = (row["domain"], int(row["cycles_enabled"]) / int(row["cycles"]))
    if not activity:
        sys.exit(f"{path}: no gate rows")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the gates")
    parser.add_argument("--baseline", required=True, help="power/instances.tsv of the ungated layout")
    parser.add_argument("--activity", required=True, help="activity.csv of make gate-activity")
    parser.add_argument("--gate-uw", type=float, default=3.0, help="power of one gate whose clock runs, in uW")
    parser.add_argument("--measured", help="power/instances.tsv of the gated layout, for the measured saving")
    parser.add_argument("--baseline-name", help="how the header names the baseline table")
    parser.add_argument("--measured-name", help="how the header names the measured table")
    parser.add_argument("--netlist-name", help="how the header names the netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gates, sinks = read_netlist(args.netlist)
    power = read_power(args.baseline)
    activity = read_activity(args.activity)
    measured = {}
    if args.measured:
        with open(args.measured) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                try:
                    measured[row["instance"].split("$")[0]] = float(row["internal_w"])
                except (KeyError, ValueError):
                    sys.exit(f"{args.measured}: unreadable row {row}")

    rows = []
    for gate, net in sorted(gates.items()):
        wrapper = gate.rsplit(".u_icg", 1)[0]
        if wrapper not in activity:
            sys.exit(f"no enable activity for {wrapper}")
        domain, fraction = activity[wrapper]
        loads = sinks.get(net, [])
        if not loads:
            sys.exit(f"gate {gate} drives no clock pin")
        flops = 0
        macro = ""
        baseline = 0.0
        after = measured.get(gate, 0.0) if measured else None
        if measured and gate not in measured:
            sys.exit(f"{gate} is not in the measured power table")
        for cell, name, pin in loads:
            key = base_name(name) if pin in MACRO_PINS else group_name(name)
            if key not in power:
                sys.exit(f"{key} is not in the ungated power table")
            if pin in MACRO_PINS:
                macro = power[key][0] + ("" if pin == "clk" else f" {pin}")
                baseline += power[key][1] / MACRO_PINS[pin]
            else:
                flops += 1
                baseline += power[key][1]
            if measured:
                own = base_name(name)
                if own not in measured:
                    sys.exit(f"{own} is not in the measured power table")
                after += measured[own] / (MACRO_PINS[pin] if pin in MACRO_PINS else 1)
        saving = baseline * (1.0 - fraction) - args.gate_uw * 1e-6
        rows.append((wrapper, domain, macro or f"{flops} flops", fraction, baseline, saving,
                     None if after is None else baseline - after))

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/gating_plan.py from {args.baseline_name or args.baseline}, the gates of "
                     f"{args.netlist_name or args.netlist} and make gate-activity"
                     + (f", measured on {args.measured_name or args.measured}" if measured else "") + "; do not edit\n")
        writer = csv.writer(handle)
        header = ["gate", "domain", "load", "enabled_fraction", "ungated_internal_mw", "predicted_saving_mw"]
        writer.writerow(header + (["measured_saving_mw"] if measured else []))
        for wrapper, domain, load, fraction, baseline, saving, real in rows:
            line = [wrapper, domain, load, f"{fraction:.3f}", f"{baseline * 1e3:.3f}", f"{saving * 1e3:.3f}"]
            writer.writerow(line + ([f"{real * 1e3:.3f}"] if measured else []))
    total = sum(row[5] for row in rows)
    macro_total = sum(row[5] for row in rows if "flops" not in row[2])
    print(f"gates: {len(rows)}; predicted saving {total * 1e3:.2f} mW, of which macro clock pins "
          f"{macro_total * 1e3:.2f} mW and registers {(total - macro_total) * 1e3:.2f} mW")
    if measured:
        real = sum(row[6] for row in rows)
        real_macro = sum(row[6] for row in rows if "flops" not in row[2])
        print(f"measured: {real * 1e3:.2f} mW, of which macro clock pins {real_macro * 1e3:.2f} mW and registers "
              f"{(real - real_macro) * 1e3:.2f} mW, the gates' own internal power counted against them")


if __name__ == "__main__":
    main()
