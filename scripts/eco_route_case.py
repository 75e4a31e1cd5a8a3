#!/usr/bin/env python3
# test case of the ECO route only, not a design change: it rewires spare island 24 next to the release gate's
# head wait flag on a copy of release 3.0's routed DEF, as the release 3.1 patch will, and lists the nets to route.
import argparse
import sys

from splice_routes import Design, connections, join_entry

WAIT_FLAG = "_017174_"
TIE = "spare_024_tiehigh"
FLOP_OUTPUT = "spare_046_q"
INVERTED = "spare_024_inv0_out"
GATED = "spare_024_nand0_out"
EDITS = [
    ("disconnect", TIE, "spare_024_inv0", "A"),
    ("connect", WAIT_FLAG, "spare_024_inv0", "A"),
    ("disconnect", TIE, "spare_024_nand0", "A"),
    ("connect", INVERTED, "spare_024_inv0", "Y"),
    ("connect", INVERTED, "spare_024_nand0", "A"),
    ("disconnect", TIE, "spare_024_nand0", "B"),
    ("connect", FLOP_OUTPUT, "spare_024_nand0", "B"),
    ("connect", GATED, "spare_024_nand0", "Y"),
    ("disconnect", WAIT_FLAG, "remap21206", "A1"),
    ("connect", GATED, "remap21206", "A1"),
    ("disconnect", WAIT_FLAG, "remap39014", "A2"),
    ("connect", GATED, "remap39014", "A2"),
]


def main():
    parser = argparse.ArgumentParser(description="Writes the ECO route's test case from a routed DEF")
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    design = Design(args.source)
    pins = {}
    for name in design.order:
        pins[name] = connections(design.nets[name][0])
    for net in (INVERTED, GATED):
        if net in pins:
            sys.exit(f"net {net} is already in {args.source}")
        pins[net] = []
    drivers = {("spare_024_inv0", "Y"), ("spare_024_nand0", "Y")}
    for name, connected in pins.items():
        if drivers & set(connected):
            sys.exit(f"a spare output is already on net {name}")

    touched = []
    for action, net, instance, pin in EDITS:
        if action == "disconnect":
            if (instance, pin) not in pins[net]:
                sys.exit(f"{instance}/{pin} is not on {net}")
            pins[net].remove((instance, pin))
        else:
            pins[net].append((instance, pin))
        if net not in touched:
            touched.append(net)

    # connection lines as the writer gives them, wiring kept, new nets at the end
    entries = {}
    for net in touched:
        header, wiring, tail = design.nets.get(net, ([], [], " ;"))
        line = f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins[net]) + " + USE SIGNAL"
        entries[net] = join_entry([line], wiring, tail)
    output = []
    for index, line in enumerate(design.lines):
        if design.nets_start < index < design.nets_end:
            continue
        if index == design.nets_start:
            output.append(f"NETS {len(design.order) + 2} ;")
            for name in design.order:
                output.extend(entries.get(name) or join_entry(*design.nets[name]))
            output.extend(entries[INVERTED] + entries[GATED])
            continue
        output.append(line)
    with open(args.out, "w") as file:
        file.write("\n".join(output))
    with open(args.nets, "w") as file:
        file.write("\n".join(touched) + "\n")
    for net in touched:
        print(f"{net}: " + " ".join(f"{instance}/{pin}" for instance, pin in pins[net]))


if __name__ == "__main__":
    sys.exit(main())
