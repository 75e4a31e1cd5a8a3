#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_activity  # noqa: E402

TOP = "gate_shift_tb"
SHIFT_CYCLES = 40


def harness(gates, design):
    """Every gate of the block must pass every scan_clk edge while scan_en is high, whatever its enable."""
    lines = ["`timescale 1ns/1ps", "", f"module {TOP};", "",
             "  logic scan_clk = 1'b0;",
             "  logic [39:0] scan_out;",
             "  int shift_edges = 0;",
             f"  int clock_edges [{len(gates)}];",
             f"  int gated_edges [{len(gates)}];",
             "  bit counting = 1'b0;",
             "",
             f"  {design['top']} dut (",
             "    .core_clk(1'b0), .core_rst_n(1'b0), .link_tx_clk(1'b0), .link_tx_rst_n(1'b0),",
             "    .link_rx_clk(1'b0), .link_rx_rst_n(1'b0), .ring_clk(1'b0), .ring_rst_n(1'b0),",
             "    .host_req_valid(1'b0), .host_req_write(1'b0), .host_req_line('0), .host_req_wdata('0),",
             "    .host_rsp_ready(1'b0), .desc_in_valid(1'b0), .desc_in_data('0), .desc_out_ready(1'b0),",
             "    .link_rx_valid(1'b0), .link_rx_data('0), .ring_in_valid(1'b0), .ring_in_data('0),",
             "    .ring_out_ready(1'b0), .scan_clk(scan_clk), .scan_mode(1'b1), .scan_en(1'b1), .scan_in('0),",
             "    .host_req_ready(), .host_rsp_valid(), .host_rsp_rdata(), .host_rsp_error(), .desc_in_ready(),",
             "    .desc_out_valid(), .desc_out_data(), .link_tx_valid(), .link_tx_data(), .ring_in_ready(),",
             "    .ring_out_valid(), .ring_out_data(), .scan_out(scan_out)",
             "  );",
             "",
             "  always @(posedge scan_clk) if (counting) shift_edges++;",
             ""]
    for index, (path, _) in enumerate(gates):
        lines += [f"  always @(posedge dut.{path}.clk) if (counting) clock_edges[{index}]++;",
                  f"  always @(posedge dut.{path}.gated_clk) if (counting) gated_edges[{index}]++;"]
    lines += ["",
              "  initial begin",
              "    foreach (clock_edges[index]) begin",
              "      clock_edges[index] = 0;",
              "      gated_edges[index] = 0;",
              "    end",
              "    #7 counting = 1'b1;",
              f"    repeat ({2 * SHIFT_CYCLES}) #2.5 scan_clk = ~scan_clk;",
              "    #1 counting = 1'b0;",
              "    foreach (clock_edges[index])",
              "      $display(\"SHIFT %0d %0d %0d %0d\", index, shift_edges, clock_edges[index], gated_edges[index]);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="every clock gate passes scan_clk in scan shift")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in place of the file list, top and seed")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = gate_activity.cell_models.build("build/measure/cells")
    design, files = gate_activity.sources(None, out)
    files = gate_activity.replaced(files, args.replace)
    modules = gate_activity.elaborate(design, files, models, out)
    gates, _ = gate_activity.walk(modules, design["top"], set(design["macros"]))
    if not gates:
        print("clock-gate shift: FAIL, the RTL has no clock gate")
        return 1
    (out / f"{TOP}.sv").write_text(harness(gates, design))

    memories = [path for path in design["bench"]["files"] if path.startswith("tb/sram/")]
    file_list = out / "files.f"
    file_list.write_text(f"--timescale 1ns/1ps\n-v {models}\n"
                         + "".join(f"{path}\n" for path in memories + files + [str(out / f'{TOP}.sv')]))
    log = out / "shift.log"
    start = time.time()
    code = subprocess.run(shlex.split(args.simulate.format(files=file_list, top=TOP, seed=1)),
                          stdout=open(log, "w"), stderr=subprocess.STDOUT).returncode
    counts = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"SHIFT (\d+) (\d+) (\d+) (\d+)$", line.strip())
        if match:
            counts[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if code != 0 or len(counts) != len(gates):
        print(f"clock-gate shift: FAIL, the run ended with exit {code} and {len(counts)} of {len(gates)} gates "
              f"counted ({log})")
        return 1

    failures = [(gates[index][0],) + counts[index] for index in range(len(gates))
                if not counts[index][0] == counts[index][1] == counts[index][2] == SHIFT_CYCLES]
    (out / "shift.json").write_text(json.dumps({path: counts[index] for index, (path, _) in enumerate(gates)},
                                               indent=1))
    for path, shift, clock, gated in failures[:20]:
        print(f"FAIL {path}: {gated} gated edges and {clock} at its clock pin for {shift} scan_clk edges")
    if failures:
        print(f"clock-gate shift: FAIL, {len(failures)} of {len(gates)} gates stop scan_clk in shift ({log})")
        return 1
    print(f"clock-gate shift: PASS, all {len(gates)} gates passed {SHIFT_CYCLES} scan_clk edges with scan_en high "
          f"in {time.time() - start:.0f} s ({log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
