#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

import cell_models

HARNESS = "tests/four_state/four_state_tb.sv"
TOP = "four_state_tb"


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the resets from an unknown start")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in place of the file list, top and seed")
    parser.add_argument("--netlist", help="a netlist to simulate in place of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--out", default="build/measure/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.load(open("design.json"))
    replaced = dict(pair.split("=", 1) for pair in args.replace)
    sources = [args.netlist] if args.netlist else design["files"]
    unknown = set(replaced) - set(sources)
    if unknown:
        sys.exit(f"FAIL: no design file {sorted(unknown)} to replace")
    sources = [replaced.get(path, path) for path in sources]
    memories = [path for path in design["bench"]["files"] if path.startswith("tb/sram/")]
    files = sources + memories + [HARNESS]
    missing = [path for path in files if not Path(path).exists()]
    if missing:
        sys.exit(f"FAIL: missing {missing}")

    models = cell_models.build("build/measure/cells")
    name = "netlist" if args.netlist else "rtl"
    file_list = out / f"{name}.f"
    file_list.write_text(f"-v {models}\n" + "".join(f"{path}\n" for path in files))

    command = shlex.split(args.simulate.format(files=file_list, top=TOP, seed=1))
    log = out / f"{name}.log"
    start = time.time()
    try:
        run = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=args.timeout)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    seconds = time.time() - start

    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if "FOUR-STATE FAIL" in line]
    passed = any(line.strip() == "FOUR-STATE PASS" for line in lines)
    for line in lines:
        if line.startswith(("resets ended", "ring response", "host read", "descriptor", "samples")):
            print(line)
    if code == 0 and passed and not failures:
        print(f"four-state {name}: PASS in {seconds:.0f} s ({log})")
        return 0
    for line in failures[:10] or lines[-15:]:
        print(line)
    print(f"four-state {name}: FAIL, exit {code} after {seconds:.0f} s ({log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
