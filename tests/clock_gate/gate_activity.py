#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import cell_models  # noqa: E402

TOP = "gate_activity_tb"
BENCH = "directed.bench.dut"
GATE = "cce_clock_gate"
MACRO_PORTS = {"fakeregfile_128x64": [("wen_in", "write"), ("ren_in", "read")]}


def sources(revision, out):
    """The design's file list and RTL, from the work tree or from a commit copied into the output folder."""
    if not revision:
        design = json.load(open("design.json"))
        return design, design["files"]
    design = json.loads(subprocess.run(["git", "show", f"{revision}:design.json"], capture_output=True, text=True,
                                       check=True).stdout)
    files = []
    for path in design["files"]:
        copy = out / "rtl" / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True,
                                       check=True).stdout)
        files.append(str(copy))
    return design, files


def replaced(files, pairs):
    copies = dict(pair.split("=", 1) for pair in pairs)
    unknown = set(copies) - set(files)
    if unknown:
        raise SystemExit(f"FAIL: no design file {sorted(unknown)} to replace")
    return [copies.get(path, path) for path in files]


def elaborate(design, files, models, out):
    """The design's flattened hierarchy, with kit cells, macros, clock gates and clock muxes as black boxes."""
    text = "".join(Path(path).read_text() for path in files)
    cells = sorted(set(re.findall(r"\b([A-Z]\w*_ASAP7_75t_\w+)\b", text)))
    library = Path(models).read_text()
    stubs = []
    for cell in cells:
        match = re.search(rf"^module {cell}\b.*?^endmodule", library, re.M | re.S)
        if not match:
            raise SystemExit(f"FAIL: no model of {cell}")
        stubs.append(match.group(0))
    stub_file = out / "cells.v"
    stub_file.write_text("\n\n".join(stubs) + "\n")

    memories = [path for path in design["bench"]["files"] if path.startswith("tb/sram/")]
    boxes = " ".join(f"--blackboxed-module {name}" for name in cells + design["macros"] + [GATE, "cce_clock_mux"])
    netlist = out / "hierarchy.json"
    command = (f"read_slang --top {design['top']} {boxes} {' '.join(memories)} {stub_file} {' '.join(files)}; "
               f"write_json {netlist}")
    run = subprocess.run(["yosys", "-q", "-p", command], capture_output=True, text=True)
    if run.returncode:
        raise SystemExit(f"FAIL: the RTL could not be elaborated:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return json.load(open(netlist))["modules"]


def base(name):
    return name.split("$")[0]


def walk(modules, top, macros):
    """Every clock gate and macro of the flattened top, with the clock input that reaches the gate."""
    module = modules[next(name for name in modules if base(name) == top)]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if not net.get("hide_name") and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name
    drivers = {}
    for cell in module["cells"].values():
        directions = dict(cell.get("port_directions", {}))
        for port, details in modules.get(cell["type"], {}).get("ports", {}).items():
            directions.setdefault(port, details["direction"])
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    drivers[bit] = (cell, port)

    def clock_name(bit):
        # back through the buffers that join the ports of the flattened instances
        while bit in drivers:
            cell, port = drivers[bit]
            kind = base(cell["type"])
            if cell["type"] == "$buf" and port == "Y":
                bit = cell["connections"]["A"][0]
            elif kind == "cce_clock_mux" and port == "clk":
                bit = cell["connections"]["functional_clk"][0]
            elif kind == GATE and port == "gated_clk":
                return "gated"
            else:
                break
        return names.get(bit, "unknown")

    gates = []
    memories = []
    for name, cell in sorted(module["cells"].items()):
        kind = base(cell["type"])
        if kind == GATE:
            gates.append((name, clock_name(cell["connections"]["clk"][0])))
        elif kind in macros:
            memories.append((name, kind))
    return gates, memories


def harness(gates, memories):
    rows = []
    lines = ["`timescale 1ns/1ps", "", f"module {TOP};", "", "  maglic_cce_directed_tb directed ();", ""]
    for path, domain in gates:
        rows.append(("gate", path, domain, f"{BENCH}.{path}.clk", f"{BENCH}.{path}.enable"))
    for path, kind in memories:
        wrapper = path.rsplit(".", 1)[0]
        for pin, port in MACRO_PORTS.get(kind, [("ce_in", "select")]):
            rows.append(("macro", f"{path}.{pin}", "core_clk", f"{BENCH}.{wrapper}.clk", f"{BENCH}.{path}.{pin}"))
    lines += [f"  longint cycles [{len(rows)}];", f"  longint enabled [{len(rows)}];", ""]
    for index, (_, _, _, clock, enable) in enumerate(rows):
        lines += [f"  always @(posedge {clock}) begin",
                  f"    cycles[{index}]++;",
                  f"    if ({enable} === 1'b1) enabled[{index}]++;",
                  "  end", ""]
    lines += ["  initial begin",
              "    foreach (cycles[index]) begin",
              "      cycles[index] = 0;",
              "      enabled[index] = 0;",
              "    end",
              "  end",
              "",
              "  final begin",
              "    foreach (cycles[index])",
              "      $display(\"ACTIVITY %0d %0d %0d\", index, enabled[index], cycles[index]);",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n", rows


def table(title, rows):
    if not rows:
        return [title, "", "(none)", ""]
    header = ("instance", "domain", "cycles enabled", "cycles", "fraction")
    cells = [header] + [(path, domain, str(enabled), str(cycles), f"{enabled / cycles:.3f}" if cycles else "-")
                        for path, domain, enabled, cycles in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    enabled = sum(row[2] for row in rows)
    cycles = sum(row[3] for row in rows)
    return lines + [rule, "", f"all {len(rows)}: {enabled} of {cycles} clock edges enabled ({enabled / cycles:.3f})", ""]


def main():
    parser = argparse.ArgumentParser(description="enable activity of the clock gates and macro selects on the workload")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in place of the file list, top and seed")
    parser.add_argument("--revision", help="a commit whose RTL is measured in place of the work tree's")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.7407")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = cell_models.build("build/measure/cells")
    design, files = sources(args.revision, out)
    files = replaced(files, args.replace)
    modules = elaborate(design, files, models, out)
    gates, memories = walk(modules, design["top"], set(design["macros"]))
    text, rows = harness(gates, memories)
    (out / f"{TOP}.sv").write_text(text)

    bench = design["bench"]["files"]
    file_list = out / "files.f"
    file_list.write_text(f"--timescale {design['bench'].get('timescale', '1ns/1ps')}\n-v {models}\n"
                         + "".join(f"{path}\n" for path in files + bench + [str(out / f'{TOP}.sv')]))
    command = shlex.split(args.simulate.format(files=file_list, top=TOP, seed=1)) + shlex.split(args.plusargs)
    log = out / "workload.log"
    start = time.time()
    try:
        code = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    lines = log.read_text(errors="replace").splitlines()
    counts = {}
    for line in lines:
        match = re.match(r"ACTIVITY (\d+) (\d+) (\d+)$", line.strip())
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    passed = code == 0 and any(line.strip() == "BENCH PASS" for line in lines) and len(counts) == len(rows)
    if not passed:
        for line in lines[-15:]:
            print(line)
        print(f"gate activity: FAIL, the workload ended with exit {code} after {time.time() - start:.0f} s ({log})")
        return 1

    results = [(kind, path, domain) + counts[index] for index, (kind, path, domain, _, _) in enumerate(rows)]
    with open(out / "activity.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "instance", "domain", "cycles_enabled", "cycles"])
        writer.writerows(results)
    figures = [line for line in lines if line.startswith("FIGURE")]
    report = [f"workload {args.plusargs} on the RTL of {args.revision or 'the work tree'}, whole run ({log})"]
    report += [f"  {line}" for line in figures] + [""]
    report += table("Clock-gate enables", [row[1:] for row in results if row[0] == "gate"])
    report += table("Macro selects, counted at the wrapper's clock", [row[1:] for row in results if row[0] == "macro"])
    # a gate that never closes on the workload saves nothing, which the testbench cannot see
    open_gates = [path for kind, path, _, enabled, cycles in results if kind == "gate" and enabled == cycles]
    report += [f"FAIL {path}: enabled on every edge of the workload" for path in open_gates]
    (out / "activity.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if open_gates:
        print(f"gate activity: FAIL, {len(open_gates)} gates never close on the workload")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
