#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import cell_models  # noqa: E402

RTL_HARNESS = ["tb/sram/sram_faults.sv", "tb/sram/fakeram_256x64.v", "rtl/cce_clock_mux.sv", "rtl/cce_clock_gate.sv",
               "rtl/cce_sram_256x64.sv", "tests/clock_gate/race_tb.sv"]
RTL_TOP = "clock_gate_race_tb"
CHECKS = "tests/clock_gate/race_checks.sv"
TOP = "clock_gate_netlist_race_tb"

# macro clock pins, and the pins of each port that the check reads
SINGLE_PORT = {"fakeram7_256x256": (256, 8), "fakeram_256x128": (128, 8), "fakeram_256x64": (64, 8),
               "fakeram7_256x34": (34, 8)}
REGISTER_FILES = {"fakeregfile_128x64": (64, 7)}
MACRO_CLOCKS = {"clk", "wclk", "rclk"}
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "rdata_out"}


def statements(text):
    """The statements of the netlist's top module, one string each."""
    start = text.find("module maglic_cce")
    if start < 0:
        raise SystemExit("FAIL: no module maglic_cce in the netlist")
    end = text.find("endmodule", start)
    body = re.sub(r"//[^\n]*", "", text[start:end])
    return [" ".join(part.split()) for part in body.split(";")[1:]]


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split(" ")[0]
    return expression


def connections(text):
    pins = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not match:
            return pins
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        pins[match.group(1)] = text[match.end():index - 1].strip()
        position = index


def parse(path):
    instances = {}
    aliases = {}
    for statement in statements(Path(path).read_text()):
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            aliases.setdefault(net_name(right), []).append(net_name(left))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if match and match.group(1) not in ("input", "output", "wire", "inout"):
            instances[match.group(2)] = (match.group(1), connections(match.group(3)))
    return instances, aliases


def gated_sinks(instances, aliases):
    """Flip-flop and macro clock pins behind each clock gate, through the buffers and inverters of a clock tree."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, expression in pins.items():
            if pin in OUTPUTS:
                continue
            loads.setdefault(net_name(expression), []).append((name, pin))

    gates = sorted(name for name, (cell, _) in instances.items() if cell.startswith("ICG"))
    sinks = {}
    for gate in gates:
        found = []
        seen = set()
        queue = [(net_name(instances[gate][1].get("GCLK", "")), False)]
        while queue:
            net, inverted = queue.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            queue.extend((alias, inverted) for alias in aliases.get(net, []))
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if re.match(r"(BUF|HB)", cell) and pin == "A":
                    queue.append((net_name(pins.get("Y", "")), inverted))
                elif re.match(r"(CKINV|INV)", cell) and pin == "A":
                    queue.append((net_name(pins.get("Y", "")), not inverted))
                elif re.match(r"(DFFH|SDFH)", cell) and pin == "CLK" and not inverted:
                    found.append(("flop", name, cell, pin))
                elif (cell in SINGLE_PORT or cell in REGISTER_FILES) and pin in MACRO_CLOCKS and not inverted:
                    found.append(("macro", name, cell, pin))
                else:
                    found.append(("other", name, cell, pin))
        sinks[gate] = found
    return sinks


def reference(instance, pin):
    if instance.startswith("\\"):
        return f"bench.dut.{instance} .{pin}"
    return f"bench.dut.{instance}.{pin}"


def plain(instance):
    return instance.lstrip("\\").replace('"', "")


def harness(instances, sinks, per_gate, stop_ns):
    lines = ["`timescale 1ns/1ps", "", f"module {TOP};", "", "  maglic_cce_tb bench ();", ""]
    flops = 0
    macros = set()
    for gate, found in sinks.items():
        chosen = [sink for sink in found if sink[0] == "flop"]
        if len(chosen) > per_gate:
            step = len(chosen) / per_gate
            chosen = [chosen[int(index * step)] for index in range(per_gate)]
        for _, name, cell, _ in chosen:
            pins = instances[name][1]
            output = "QN" if "QN" in pins else "Q"
            scan_enable = reference(name, "SE") if "SE" in pins else "1'b0"
            scan_in = reference(name, "SI") if "SI" in pins else "1'b0"
            lines += [
                f"  clock_gate_flop_check #(.NAME(\"{plain(name)}\"), .INVERTED({int(output == 'QN')})) flop_{flops} (",
                f"    .clk         ({reference(name, 'CLK')}),",
                f"    .d           ({reference(name, 'D')}),",
                f"    .scan_enable ({scan_enable}),",
                f"    .scan_in     ({scan_in}),",
                f"    .q           ({reference(name, output)})",
                "  );",
                "",
            ]
            flops += 1
        macros.update((name, cell) for kind, name, cell, _ in found if kind == "macro")

    for index, (name, cell) in enumerate(sorted(macros)):
        if cell in SINGLE_PORT:
            width, address_bits = SINGLE_PORT[cell]
            ports = {
                "write_clk": reference(name, "clk"),
                "write_enable": f"{reference(name, 'ce_in')} & {reference(name, 'we_in')}",
                "write_address": reference(name, "addr_in"),
                "write_data": reference(name, "wd_in"),
                "write_mask": "'1",
                "read_clk": reference(name, "clk"),
                "read_enable": f"{reference(name, 'ce_in')} & ~{reference(name, 'we_in')}",
                "read_address": reference(name, "addr_in"),
                "read_data": reference(name, "rd_out"),
            }
        else:
            width, address_bits = REGISTER_FILES[cell]
            ports = {
                "write_clk": reference(name, "wclk"),
                "write_enable": reference(name, "wen_in"),
                "write_address": reference(name, "waddr_in"),
                "write_data": reference(name, "wdata_in"),
                "write_mask": reference(name, "wmask_in"),
                "read_clk": reference(name, "rclk"),
                "read_enable": reference(name, "ren_in"),
                "read_address": reference(name, "raddr_in"),
                "read_data": reference(name, "rdata_out"),
            }
        lines.append(f"  clock_gate_macro_check #(.NAME(\"{plain(name)}\"), .WIDTH({width}), "
                     f".ADDRESS_BITS({address_bits})) macro_{index} (")
        lines.append(",\n".join(f"    .{port:<13} ({value})" for port, value in ports.items()))
        lines += ["  );", ""]

    lines += [
        "  initial begin",
        f"    #{stop_ns};",
        f"    $display(\"gated sinks checked: %0d flip-flops behind %0d gates, %0d macros\", {flops}, {len(sinks)}, "
        f"{len(macros)});",
        "    $display(\"flip-flop loads %0d, of an input that changed at the edge %0d, flip-flops shown %0d\",",
        "             clock_gate_race::flop_loads, clock_gate_race::flop_changes, clock_gate_race::flops_shown);",
        "    $display(\"macro reads %0d, writes %0d, edges with an input that changed %0d, ports shown %0d\",",
        "             clock_gate_race::macro_reads, clock_gate_race::macro_writes, clock_gate_race::macro_changes,",
        "             clock_gate_race::macros_shown);",
        "    if (clock_gate_race::flops_shown == 0 && clock_gate_race::macros_shown == 0)",
        "      clock_gate_race::fail(\"no gated register or macro took an input that changed at its edge\");",
        "    if (clock_gate_race::failures == 0)",
        "      $display(\"CLOCK-GATE RACE PASS\");",
        "    else",
        "      $fatal(1, \"CLOCK-GATE RACE FAIL: %0d checks failed\", clock_gate_race::failures);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", flops, len(macros)


def run(command, log, timeout):
    start = time.time()
    try:
        code = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return code, time.time() - start


def verdict(name, log, code, seconds):
    lines = Path(log).read_text(errors="replace").splitlines()
    failures = [line for line in lines if "CLOCK-GATE RACE FAIL" in line]
    for line in lines:
        if line.startswith(("gated sinks", "gated register", "flip-flop loads", "macro reads")):
            print(f"  {line}")
    if code == 0 and "CLOCK-GATE RACE PASS" in lines and not failures:
        print(f"{name}: PASS in {seconds:.0f} s ({log})")
        return True
    for line in failures[:10] or lines[-15:]:
        print(f"  {line}")
    print(f"{name}: FAIL, exit {code} after {seconds:.0f} s ({log})")
    return False


def verilator(name, out, top, models, files, plusargs, jobs, timeout):
    # the netlist's C++ builds in about a third of the time without optimization, and runs for seconds either way
    build = out / "verilator"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--top-module", top,
               "-Mdir", str(build), "-o", "race", "-v", str(models)] + files
    code, seconds = run(command, out / "verilator_build.log", timeout)
    if code != 0:
        print(f"{name}, Verilator: FAIL, the build ended with exit {code} after {seconds:.0f} s "
              f"({out / 'verilator_build.log'})")
        return False
    command = [str(build / "race"), "+verilator+seed+1", "+verilator+rand+reset+2"] + plusargs
    code, seconds = run(command, out / "verilator.log", timeout)
    return verdict(f"{name}, Verilator", out / "verilator.log", code, seconds)


def simulate(name, out, top, models, files, plusargs, template, timeout):
    file_list = out / "files.f"
    file_list.write_text(f"--timescale 1ns/1ps\n-v {models}\n" + "".join(f"{path}\n" for path in files))
    command = shlex.split(template.format(files=file_list, top=top, seed=1)) + plusargs
    code, seconds = run(command, out / "simulator.log", timeout)
    return verdict(f"{name}, simulator", out / "simulator.log", code, seconds)


def main():
    parser = argparse.ArgumentParser(description="zero-delay order at the clock gates, on the RTL or a netlist")
    parser.add_argument("--netlist", help="a netlist of the block in place of the RTL harness")
    parser.add_argument("--name", required=True, help="name of the design in the report")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in place of the file list, top and seed")
    parser.add_argument("--models", help="cell models in place of the project's own")
    parser.add_argument("--out", required=True)
    parser.add_argument("--per-gate", type=int, default=4, help="flip-flops checked behind each gate of a netlist")
    parser.add_argument("--stop-ns", type=int, default=8000, help="length of the netlist run")
    parser.add_argument("--plusargs", default="+test=random +seed=1", help="the testbench's run on a netlist")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = Path(args.models) if args.models else cell_models.build("build/measure/cells")

    if not args.netlist:
        passed = simulate(args.name, out, RTL_TOP, models, RTL_HARNESS, [], args.simulate, args.timeout)
        passed &= verilator(args.name, out, RTL_TOP, models, RTL_HARNESS, [], args.jobs, args.timeout)
        return 0 if passed else 1

    if not Path(args.netlist).exists():
        print(f"{args.name}: FAIL, no netlist at {args.netlist} to check")
        return 1
    instances, aliases = parse(args.netlist)
    sinks = gated_sinks(instances, aliases)
    if not sinks:
        print(f"{args.name}: FAIL, {args.netlist} has no clock gate, so it is not a netlist of the gated RTL")
        return 1
    others = sorted({(cell, pin) for found in sinks.values() for kind, _, cell, pin in found if kind == "other"})
    gated_flops = sum(1 for found in sinks.values() for sink in found if sink[0] == "flop")
    gated_macros = sum(1 for found in sinks.values() for sink in found if sink[0] == "macro")
    print(f"{args.name}: {len(sinks)} clock gates drive {gated_flops} flip-flops and {gated_macros} macro clock pins")
    if others:
        print(f"  other loads behind the gates: {', '.join(f'{cell}/{pin}' for cell, pin in others[:10])}")

    text, _, _ = harness(instances, sinks, args.per_gate, args.stop_ns)
    top = out / f"{TOP}.sv"
    top.write_text(text)
    (out / "sinks.json").write_text(json.dumps(sinks, indent=1))

    design = json.load(open("design.json"))
    bench_files = [path for path in design["bench"]["files"] if not path.endswith("maglic_cce_directed_tb.sv")]
    files = [args.netlist] + bench_files + [CHECKS, str(top)]
    plusargs = shlex.split(args.plusargs)
    passed = simulate(args.name, out, TOP, models, files, plusargs, args.simulate, args.timeout)
    passed &= verilator(args.name, out, TOP, models, files, plusargs, args.jobs, args.timeout)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
