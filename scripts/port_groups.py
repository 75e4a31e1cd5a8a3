#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

GROUPS = [("host", "host_"), ("descriptors", "desc_"), ("link TX", "link_tx_"), ("link RX", "link_rx_"),
          ("ring", "ring_"), ("scan", "scan_")]


def group_of(name):
    for group, prefix in GROUPS:
        if name.startswith(prefix):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description="worst sign-off slack of each port group, from the sign-off's "
                                     "endpoint tables")
    parser.add_argument("--signoff", default="build/signoff/maglic_cce")
    args = parser.parse_args()

    # every endpoint row names its worst path's startpoint; a port is a name without a pin
    worst = {}
    tables = sorted(Path(args.signoff, "timing").glob("*/*/sta.tsv"))
    if len(tables) != 6:
        sys.exit(f"FAIL: {len(tables)} endpoint tables under {args.signoff}/timing, expected 6 (two modes, three corners)")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        rows = 0
        for line in open(table):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL: unread slack row in {table}: {line.strip()}")
            side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
            rows += 1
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


if __name__ == "__main__":
    main()
