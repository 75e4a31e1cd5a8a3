#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

LEF_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
PREFIX = "spare_"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KINDS = [("flop", r"^SDF"), ("nand2", r"^NAND2"), ("nor2", r"^NOR2"), ("aoi21", r"^AOI21"), ("oai21", r"^OAI21"),
         ("xor2", r"^XOR2"), ("inv", r"^INV"), ("buf", r"^BUF"), ("tiehi", r"^TIEHI"), ("tielo", r"^TIELO")]
TIES = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^SDF")
# a spare flop sits in a scan chain, so these pins belong to the chain and take no tie
CHAIN_INPUTS = {"SI", "SE", "CLK"}
CHAIN_OUTPUT = "QN"
UNITS = {"bank arbiters": r"(^|\.)u_bank\.", "release gate": r"^u_release_gate\.", "host port": r"^u_host_port\."}


def read_lef():
    sizes = {}
    blocks = set()
    directions = defaultdict(dict)
    for path in sorted(LEF_FOLDER.glob("*.lef")):
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "CLASS" and cell and not pin and words[1] == "BLOCK":
                blocks.add(cell)
            elif words[0] == "SIZE" and cell:
                sizes[cell] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1]
            elif words[0] == "USE" and cell and pin and words[1] in ("POWER", "GROUND"):
                directions[cell][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, blocks, directions


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    status = {}
    for name, master, placement, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)
        status[name.replace("\\", "")] = placement
    unplaced = [name for name in re.findall(r"^\s*- (\S+) \S+\s*;", section, re.M)]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    ports = dict(re.findall(r"^\s*- (\S+) .*?\+ DIRECTION (\S+)", section.group(1), re.M)) if section else {}

    # connections of the nets that touch a spare, with every pin of such a net
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split("\n    - ") if section else []):
        if PREFIX not in entry:
            continue
        head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0].lstrip("- ").strip()
        name = head.split()[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
    return components, status, unplaced, ports, nets


def main():
    parser = argparse.ArgumentParser(description="spare-cell islands: their cells, ties, chain pins and distances")
    parser.add_argument("--layout", required=True, help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=30.0, help="largest distance in um from a cell to a spare")
    parser.add_argument("--out", default="build/measure/spares")
    args = parser.parse_args()

    if not Path(args.layout).exists():
        sys.exit(f"FAIL: missing {args.layout}")
    sizes, blocks, directions = read_lef()
    components, status, unplaced, ports, nets = read_def(args.layout)
    results = []
    report = [f"layout {args.layout}"]

    def result(key, passed, text):
        results.append((key, passed, text))

    def kind_of(master):
        for kind, pattern in KINDS:
            if re.match(pattern, master):
                return kind
        return None

    spares = {name: entry for name, entry in components.items() if name.startswith(PREFIX)}
    unplaced_spares = [name for name in unplaced if name.startswith(PREFIX)]
    if not spares:
        result("spare_cells", False, "no instance named spare_*")
    other_kinds = sorted({entry[0] for entry in spares.values() if kind_of(entry[0]) is None})
    if other_kinds or unplaced_spares:
        result("spare_cells", False, f"spares of no listed kind: {', '.join(other_kinds[:4])}; "
                                     f"unplaced: {', '.join(unplaced_spares[:4])}")

    # pins of every spare, and what drives and loads each net
    pins_of = defaultdict(dict)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                (drivers if ports.get(pin) == "INPUT" else loads)[net].append(f"port {pin}")
                continue
            if inst in spares:
                pins_of[inst][pin] = net
            master = components.get(inst, ("?",))[0]
            direction = directions.get(master, {}).get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads)[net].append(f"{inst}/{pin}")

    # islands, their cells and ties
    def island_of(name):
        return "_".join(name.split("_")[:2])

    islands = defaultdict(list)
    for name in spares:
        islands[island_of(name)].append(name)
    area = 0.0
    in_use = []
    untied = []
    foreign = []
    chain = []
    tie_loads = defaultdict(int)
    report.append("")
    report.append(f"{'island':10} {'x um':>8} {'y um':>8}  cells and ties")
    for island in sorted(islands):
        members = sorted(islands[island])
        xs = []
        ys = []
        counts = defaultdict(int)
        for name in members:
            master, x, y, _ = spares[name]
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
            xs.append(x + width / 2)
            ys.append(y + height / 2)
            counts[kind_of(master) or master] += 1
            connected = pins_of[name]
            outputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"]
            used = [pin for pin in outputs if not FLOP.match(master) and not TIES.match(master)
                    and pin in connected and loads[connected[pin]]]
            if used:
                in_use.append(f"{name}/{used[0]}")
                continue
            if TIES.match(master):
                for pin in outputs:
                    if pin in connected:
                        tie_loads[f"{island} {kind_of(master)}"] += len(loads[connected[pin]])
                continue
            for pin, direction in directions.get(master, {}).items():
                if direction != "INPUT":
                    continue
                net = connected.get(pin)
                if FLOP.match(master) and pin in CHAIN_INPUTS:
                    if net is None or not drivers[net]:
                        chain.append(f"{name}/{pin} on no driven net")
                    continue
                tie = [driver for driver in drivers.get(net, []) if
                       TIES.match(components.get(driver.split("/")[0], ("?",))[0])] if net else []
                if not tie:
                    untied.append(f"{name}/{pin}")
                elif not all(island_of(driver.split("/")[0]) == island for driver in tie):
                    foreign.append(f"{name}/{pin} on {', '.join(tie)}")
            if FLOP.match(master):
                net = connected.get(CHAIN_OUTPUT)
                if net is None or not loads[net]:
                    chain.append(f"{name}/{CHAIN_OUTPUT} drives no scan input")
        ties = ", ".join(f"{kind} {tie_loads[f'{island} {kind}']}" for kind in ("tiehi", "tielo"))
        report.append(f"{island:10} {sum(xs) / len(xs):8.1f} {sum(ys) / len(ys):8.1f}  "
                      + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
                      + f"; inputs on {ties}")

    cells = [(name, entry) for name, entry in components.items()
             if not name.startswith(PREFIX) and entry[0] in sizes and entry[0] not in blocks
             and not PHYSICAL.match(entry[0])]
    cell_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for _, entry in cells)
    result("spare_cells", bool(spares) and not other_kinds and not unplaced_spares,
           f"{len(islands)} islands, {len(spares)} cells, {area:.1f} um2, {100 * area / max(cell_area, 1e-9):.2f}% "
           f"of the {cell_area:.1f} um2 of other standard cells; {len(in_use)} in use"
           + (f" ({', '.join(in_use[:4])})" if in_use else ""))
    result("spare_ties", not untied, f"{len(untied)} spare inputs without a tie cell"
           + (f": {', '.join(untied[:6])}{', ...' if len(untied) > 6 else ''}" if untied
              else ", the chain pins SI, SE, CLK and QN of the spare flops aside"))
    result("spare_own_ties", not foreign, f"{len(foreign)} spare inputs on another island's tie cell"
           + (f": {', '.join(foreign[:6])}{', ...' if len(foreign) > 6 else ''}" if foreign
              else ", every tied input on the TIEHI or TIELO of its own island"))

    # a spare that placement or repair may move is no longer where the islands were planned
    loose = sorted(f"{name} {status[name]}" for name in spares if status[name] != "FIXED")
    result("spare_fixed", not loose, f"{len(loose)} of {len(spares)} spares not FIXED: {', '.join(loose[:6])}"
           f"{', ...' if len(loose) > 6 else ''}" if loose else f"{len(spares)} spares, all FIXED")
    flops = sum(1 for entry in spares.values() if FLOP.match(entry[0]))
    result("spare_chain", not chain, f"{flops} spare flops"
           + (f", {len(chain)} chain pins open: {', '.join(chain[:6])}" if chain
              else " with SI, SE and CLK driven and QN into a scan input"))

    # largest distance from a standard cell to the nearest unused spare of each kind, between cell centres
    centres = np.array([(x + sizes[m][0] / 2, y + sizes[m][1] / 2) for _, (m, x, y, _) in cells]) if cells \
        else np.zeros((0, 2))
    names = [name for name, _ in cells]
    used_names = {entry.split("/")[0] for entry in in_use}
    report.append("")
    for kind, _ in KINDS:
        places = np.array([(x + sizes[m][0] / 2, y + sizes[m][1] / 2) for name, (m, x, y, _) in spares.items()
                           if kind_of(m) == kind and name not in used_names and m in sizes])
        if not len(places) or not len(centres):
            result("spare_distance", False, f"{kind}: no unused spare of this kind")
            continue
        nearest = np.full(len(centres), np.inf)
        for start in range(0, len(places), 16):
            block = places[start:start + 16]
            nearest = np.minimum(nearest, np.min(np.abs(centres[:, None, 0] - block[None, :, 0])
                                                 + np.abs(centres[:, None, 1] - block[None, :, 1]), axis=1))
        worst = int(np.argmax(nearest))
        line = (f"{kind}: {len(places)} unused, farthest cell {nearest[worst]:.1f} um away ({names[worst]}), "
                f"limit {args.limit:.0f}")
        result("spare_distance", nearest[worst] <= args.limit, line)
        if kind == "nand2":
            for unit, pattern in UNITS.items():
                members = [index for index, name in enumerate(names) if re.search(pattern, name)]
                if members:
                    report.append(f"{unit}: {len(members)} cells, farthest {nearest[members].max():.1f} um "
                                  f"and mean {nearest[members].mean():.1f} um from a nand2 spare")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{'PASS' if passed else 'FAIL'} {key}: {text}" for key, passed, text in results]
    failed = sum(not passed for _, passed, _ in results)
    lines.append(f"spare check: {len(results) - failed} passed, {failed} failed")
    (out / "spares.rpt").write_text("\n".join(report + [""] + lines) + "\n")
    print("\n".join(report[-3:] + lines) if len(report) > 3 else "\n".join(lines))
    print(f"islands and their ties: {out / 'spares.rpt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
