#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = [("host", "host_"), ("descriptors", "desc_"), ("link TX", "link_tx_"), ("link RX", "link_rx_"),
          ("ring", "ring_"), ("scan", "scan_")]


# the enable and test-enable pins of the kit's clock-gate cell inside cce_clock_gate
GATE_PIN = re.compile(r"\.u_icg/(ENA|SE)$")


# the clock that times each port group's ports in func mode (Maglic-CCE interface)
PORT_CLOCKS = {"host": "core_clk", "descriptors": "core_clk", "link TX": "link_tx_clk", "link RX": "link_rx_clk",
               "ring": "ring_clk"}


def group_of(name):
    for group, prefix in GROUPS:
        if name.startswith(prefix):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description="worst sign-off slack of each port group, from the sign-off's "
                                     "endpoint tables")
    parser.add_argument("--signoff", default="build/signoff/maglic_cce")
    parser.add_argument("--gating", action="store_true",
                        help="also give the worst gating check (setup and hold at a clock gate's enable) of each clock")
    args = parser.parse_args()

    # every endpoint row names its worst path's startpoint; a port is a name without a pin
    worst = {}
    gating = {}
    tables = sorted(Path(args.signoff, "timing").glob("*/*/sta.tsv"))
    if len(tables) != 6:
        sys.exit(f"FAIL: {len(tables)} endpoint tables under {args.signoff}/timing, expected 6 (two modes, three corners)")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        rows = 0
        sinks = {}
        gate_rows = []
        for line in open(table):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    sys.exit(f"FAIL: unread sink row in {table}: {line.strip()}")
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
                continue
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL: unread slack row in {table}: {line.strip()}")
            side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
            rows += 1
            if GATE_PIN.search(endpoint):
                gate_rows.append((side, slack, endpoint, startpoint))
            for name in (endpoint, startpoint):
                if "/" in name:
                    continue
                group = group_of(name.split("[")[0])
                if group is None:
                    continue
                key = (group, side)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, mode, corner, startpoint, endpoint)
        if rows == 0:
            sys.exit(f"FAIL: no slack rows in {table}")
        # a gating check is timed in the clock of the register that launches the enable
        for side, slack, endpoint, startpoint in gate_rows:
            if "/" not in startpoint:
                clock = PORT_CLOCKS.get(group_of(startpoint.split("[")[0]))
                if clock is None:
                    sys.exit(f"FAIL: no clock for the port {startpoint} that launches {endpoint} in {table}")
            else:
                clock = sinks.get(startpoint.rsplit("/", 1)[0])
                if clock is None:
                    sys.exit(f"FAIL: no clock for the startpoint {startpoint} of {endpoint} in {table}")
            key = (clock, side)
            if key not in gating or slack < gating[key][0]:
                gating[key] = (slack, mode, corner, startpoint, endpoint)

    print("group         setup ps  where                          hold ps  where")
    for group, _ in GROUPS:
        cells = []
        for side in ("max", "min"):
            if (group, side) not in worst:
                cells += ["none", ""]
                continue
            slack, mode, corner, startpoint, endpoint = worst[(group, side)]
            cells += [f"{slack * 1000:+.1f}", f"{mode}/{corner} {startpoint} to {endpoint}"]
        print(f"{group:12s}  {cells[0]:>8s}  {cells[1]}\n{'':12s}  {cells[2]:>8s}  {cells[3]}")

    if args.gating:
        if not gating:
            sys.exit("FAIL: no gating-check rows (clock-gate enable pins) in the endpoint tables")
        print()
        print("gating checks by the enable's launch clock")
        print("clock         setup ps  where                          hold ps  where")
        for clock in sorted({key[0] for key in gating}):
            cells = []
            for side in ("max", "min"):
                if (clock, side) not in gating:
                    cells += ["none", ""]
                    continue
                slack, mode, corner, startpoint, endpoint = gating[(clock, side)]
                cells += [f"{slack * 1000:+.1f}", f"{mode}/{corner} {startpoint} to {endpoint}"]
            print(f"{clock:12s}  {cells[0]:>8s}  {cells[1]}\n{'':12s}  {cells[2]:>8s}  {cells[3]}")


if __name__ == "__main__":
    main()
