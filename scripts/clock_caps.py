#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

from splice_routes import Design, connections

MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}


def plain(name):
    return name.replace("\\", "")


# clock nets: those marked as clock, those on a clock port or a clock pin, and the outputs of the tree's buffers,
# gates and muxes (the flow names its tree cells clk*, and every clock gate drives GCLK)
def clock_nets(design):
    found = []
    for name in design.order:
        header = design.nets[name][0]
        marked = "+ USE CLOCK" in " ".join(header)
        pins = connections(header)
        on_port = any(instance == "PIN" and pin.endswith("_clk") for instance, pin in pins)
        on_clock_pin = any(pin == "CLK" or pin in MACRO_CLOCK_PINS for instance, pin in pins)
        driven = any(pin == "GCLK" or pin == "Y" and instance.startswith("clk") for instance, pin in pins)
        if marked or on_port or on_clock_pin or driven:
            found.append((name, marked))
    return found


def extract(def_path, spef_path, log_path):
    environment = dict(os.environ, EXTRACT_DEF=str(def_path), EXTRACT_SPEF=str(spef_path))
    log = open(log_path, "w")
    return subprocess.Popen(["openroad", "-no_splash", "-exit", "flow/extract.tcl"], env=environment, stdout=log,
                            stderr=subprocess.STDOUT)


# total capacitance of every net in fF
def read_spef(path):
    names = {}
    totals = {}
    scale = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                _, key, total = line.split()[:3]
                totals[plain(names.get(key, key))] = float(total) * scale
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                else:
                    section = None
    return totals


def main():
    parser = argparse.ArgumentParser(description="Extracts two layouts and compares their clock nets")
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--out", required=True, help="folder for the parasitics and the report")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # both extractions at once, while the DEFs are compared
    jobs = [extract(args.before, out / "before.spef", out / "before.extract.log"),
            extract(args.after, out / "after.spef", out / "after.extract.log")]
    before = Design(args.before)
    after = Design(args.after)
    nets = clock_nets(before)
    changed = []
    for name, _ in nets:
        if name not in after.nets:
            changed.append(f"{name} is missing")
        elif connections(before.nets[name][0]) != connections(after.nets[name][0]):
            changed.append(f"{name} has other connections")
        elif before.nets[name][1] != after.nets[name][1]:
            changed.append(f"{name} has other wiring")
    for job, side in zip(jobs, ("before", "after")):
        if job.wait() != 0:
            sys.exit(f"extraction of the {side} layout failed, see {out}/{side}.extract.log")
    caps_before = read_spef(out / "before.spef")
    caps_after = read_spef(out / "after.spef")

    rows = []
    missing = []
    for name, _ in nets:
        key = plain(name)
        if key not in caps_before or key not in caps_after:
            missing.append(name)
            continue
        rows.append((name, caps_before[key], caps_after[key], caps_after[key] - caps_before[key]))
    rows.sort(key=lambda row: (-abs(row[3]), row[0]))
    with open(out / "clock_caps.tsv", "w") as file:
        file.write("net\tbefore_fF\tafter_fF\tdifference_fF\n")
        for row in rows:
            file.write("%s\t%.4f\t%.4f\t%+.4f\n" % row)

    report = [f"clock nets: {len(nets)}, {sum(1 for _, marked in nets if not marked)} of them not marked USE CLOCK"]
    report.append("total clock capacitance: %.2f fF before, %.2f fF after" %
                  (sum(row[1] for row in rows), sum(row[2] for row in rows)))
    differing = [row for row in rows if abs(row[3]) >= 0.0005]
    report.append(f"clock nets whose capacitance differs by 0.0005 fF or more: {len(differing)}")
    if rows:
        name, cap_before, cap_after, difference = rows[0]
        report.append("largest difference: %+.4f fF (%+.3f%%) on %s, %.4f fF before, %.4f fF after" %
                      (difference, 100.0 * difference / cap_before if cap_before else 0.0, name, cap_before, cap_after))
    for row in differing[:10]:
        report.append("  %-60s %9.4f %9.4f %+8.4f" % row)
    report.append(f"clock nets with changed wiring or connections: {len(changed)}")
    problems = [f"FAIL {line}" for line in changed[:20]]
    if missing:
        problems.append(f"FAIL {len(missing)} clock nets are missing from the parasitics, first {missing[:5]}")
    report.extend(problems)
    report.append("clock caps: " + ("FAIL" if changed or missing else "pass"))
    with open(out / "clock_caps.rpt", "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if changed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
