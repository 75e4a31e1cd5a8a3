#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

import cell_models

HARNESS = "scripts/scan_flush_tb.sv"
TOP = "scan_flush_tb"
PORTS = 40


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            sys.exit(f"FAIL: {path}:{number}: not a chain line: {line.strip()}")
        chains[int(words[0])] = int(words[2])
    if sorted(chains) != list(range(PORTS)):
        sys.exit(f"FAIL: {path} lists chains {sorted(chains)}, not 0 to {PORTS - 1}")
    return [chains[index] for index in range(PORTS)]


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in place of the file list, top and seed")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching's chain list: index, domain, length, first, last")
    parser.add_argument("--out", default="build/measure/scan")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, HARNESS):
        if not Path(path).exists():
            sys.exit(f"FAIL: missing {path}")
    lengths = read_chains(args.chains)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {PORTS};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")

    models = cell_models.build("build/measure/cells")
    design = json.load(open("design.json"))
    memories = [path for path in design["bench"]["files"] if path.startswith("tb/sram/")]
    file_list = out / "files.f"
    file_list.write_text(f"+incdir+{out}\n-v {models}\n" + "".join(f"{path}\n" for path in
                                                                    [args.netlist] + memories + [HARNESS]))

    command = shlex.split(args.simulate.format(files=file_list, top=TOP, seed=1))
    log = out / "scan_flush.log"
    start = time.time()
    try:
        code = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT,
                              timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    seconds = time.time() - start

    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if "SCAN FLUSH FAIL" in line]
    passes = [line for line in lines if line.startswith("SCAN FLUSH PASS")]
    flushed = sum(line.startswith("chain ") for line in lines)
    if code == 0 and passes and not failures and flushed == PORTS:
        print(f"{passes[0]}, lengths {min(lengths)} to {max(lengths)}, {seconds:.0f} s ({log})")
        return 0
    for line in failures[:12] or lines[-15:]:
        print(line)
    print(f"scan flush: FAIL, exit {code}, {flushed} of {PORTS} chains flushed, {seconds:.0f} s ({log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
