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
FLOP_DATA = "D"
# buffers and inverter pairs of hold and timing repair can stand between a spare flop and the next scan input
REPEATERS = re.compile(r"^(BUF|HB|INV)")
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

    # every net with its pins, since a spare flop's scan path can pass through buffers on nets that name no spare
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split("\n    - ") if section else []):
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

    def master_of(terminal):
        return components.get(terminal.split("/")[0], ("?",))[0]

    def centre(name):
        master, x, y, _ = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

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
    net_of = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                (drivers if ports.get(pin) == "INPUT" else loads)[net].append(f"port {pin}")
                continue
            if inst in spares:
                pins_of[inst][pin] = net
            net_of[f"{inst}/{pin}"] = net
            master = components.get(inst, ("?",))[0]
            direction = directions.get(master, {}).get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads)[net].append(f"{inst}/{pin}")

    def scan_input(load):
        return load.endswith("/SI") or load.startswith("port scan_out")

    # the next scan input after a spare flop, through repeaters, and every other load on the way
    def scan_path(net, depth=16):
        found = [load for load in loads.get(net, []) if scan_input(load)]
        if found:
            return found[0], [load for load in loads[net] if load != found[0]]
        for load in loads.get(net, []) if depth else []:
            inst = load.split("/")[0]
            if not REPEATERS.match(master_of(load)):
                continue
            outputs = [pin for pin, direction in directions.get(master_of(load), {}).items() if direction == "OUTPUT"]
            following = net_of.get(f"{inst}/{outputs[0]}") if outputs else None
            end, beyond = scan_path(following, depth - 1) if following else (None, [])
            if end:
                return end, [other for other in loads[net] if other != load] + beyond
        return None, list(loads.get(net, []))

    def is_tie(driver):
        return bool(TIES.match(master_of(driver)))

    # islands, their cells and ties
    def island_of(name):
        return "_".join(name.split("_")[:2])

    islands = defaultdict(list)
    for name in spares:
        islands[island_of(name)].append(name)
    area = 0.0
    in_use = {}
    untied = []
    foreign = []
    floating = []
    flop_faults = []
    chain = []
    tie_loads = defaultdict(int)

    def check_tie(name, pin, island):
        net = pins_of[name].get(pin)
        tie = [driver for driver in drivers.get(net, []) if is_tie(driver)] if net else []
        if not tie:
            untied.append(f"{name}/{pin}")
        elif not all(island_of(driver.split("/")[0]) == island for driver in tie):
            foreign.append(f"{name}/{pin} on {', '.join(tie)}")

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
            inputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "INPUT"]
            outputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"]
            if TIES.match(master):
                for pin in outputs:
                    if pin in connected:
                        tie_loads[f"{island} {kind_of(master)}"] += len(loads[connected[pin]])
                continue

            # a flop is in use when D is off its tie and QN reaches more than the next scan input
            if FLOP.match(master):
                for pin in CHAIN_INPUTS & set(inputs):
                    net = connected.get(pin)
                    if net is None or not drivers[net]:
                        chain.append(f"{name}/{pin} on no driven net")
                net = connected.get(CHAIN_OUTPUT)
                end, reach = scan_path(net) if net else (None, [])
                if end is None:
                    chain.append(f"{name}/{CHAIN_OUTPUT} drives no scan input")
                sources = drivers.get(connected.get(FLOP_DATA), []) if connected.get(FLOP_DATA) else []
                logic = [driver for driver in sources if not is_tie(driver)]
                if logic and reach:
                    in_use[name] = ([f"{FLOP_DATA} from {', '.join(logic)}"], logic, reach)
                elif logic:
                    flop_faults.append(f"{name}/{FLOP_DATA} from {', '.join(logic)} while {CHAIN_OUTPUT} reaches "
                                       f"its next scan input alone")
                elif reach and sources:
                    flop_faults.append(f"{name}/{CHAIN_OUTPUT} into {', '.join(reach[:3])} while {FLOP_DATA} is on "
                                       f"its tie")
                else:
                    check_tie(name, FLOP_DATA, island)
                continue

            # a gate is in use when its output has a load, and then every input must be driven
            reach = [load for pin in outputs if pin in connected for load in loads[connected[pin]]]
            if reach:
                sources = []
                logic = []
                for pin in inputs:
                    net = connected.get(pin)
                    found = drivers.get(net, []) if net else []
                    if not found:
                        floating.append(f"{name}/{pin} floating")
                    elif all(is_tie(driver) for driver in found):
                        check_tie(name, pin, island)
                    else:
                        sources.append(f"{pin} from {', '.join(found)}")
                        logic += found
                if not sources and all(connected.get(pin) and drivers.get(connected[pin]) for pin in inputs):
                    floating.append(f"{name} with every input on a tie")
                in_use[name] = (sources, logic, reach)
                continue
            for pin in inputs:
                check_tie(name, pin, island)
        ties = ", ".join(f"{kind} {tie_loads[f'{island} {kind}']}" for kind in ("tiehi", "tielo"))
        used_here = [name.split("_", 2)[2] for name in members if name in in_use]
        report.append(f"{island:10} {sum(xs) / len(xs):8.1f} {sum(ys) / len(ys):8.1f}  "
                      + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
                      + f"; inputs on {ties}" + (f"; in use: {', '.join(used_here)}" if used_here else ""))

    # spares in use, and the farthest cell outside its island that each one joins
    used_kinds = defaultdict(int)
    for name in in_use:
        used_kinds[kind_of(spares[name][0])] += 1
    touched = sorted({island_of(name) for name in in_use})
    if in_use:
        report.append("")
        report.append(f"{'spare in use':18} {'kind':6} {'joins um':>8}  inputs; loads")
    for name, (sources, logic, reach) in sorted(in_use.items()):
        joined = {terminal.split("/")[0] for terminal in logic + reach}
        joined = [inst for inst in joined if inst in components and island_of(inst) != island_of(name)]
        x, y = centre(name)
        distances = [(abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y), inst) for inst in joined]
        farthest = max(distances) if distances else (0.0, "none")
        report.append(f"{name:18} {kind_of(spares[name][0]):6} {farthest[0]:8.1f}  {'; '.join(sources) or 'ties'}; "
                      f"{', '.join(reach)} (farthest {farthest[1]})")

    cells = [(name, entry) for name, entry in components.items()
             if not name.startswith(PREFIX) and entry[0] in sizes and entry[0] not in blocks
             and not PHYSICAL.match(entry[0])]
    cell_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for _, entry in cells)
    use = f"{len(in_use)} in use"
    if in_use:
        use += (f" ({', '.join(f'{kind} {count}' for kind, count in sorted(used_kinds.items()))}) in "
                f"{len(touched)} island{'s' if len(touched) > 1 else ''} ({', '.join(touched)})")
    result("spare_cells", bool(spares) and not other_kinds and not unplaced_spares,
           f"{len(islands)} islands, {len(spares)} cells, {area:.1f} um2, {100 * area / max(cell_area, 1e-9):.2f}% "
           f"of the {cell_area:.1f} um2 of other standard cells; {use}")
    result("spare_ties", not untied, f"{len(untied)} spare inputs without a tie cell"
           + (f": {', '.join(untied[:6])}{', ...' if len(untied) > 6 else ''}" if untied
              else ", the chain pins SI, SE, CLK and QN of the spare flops and the inputs of spares in use aside"))
    result("spare_own_ties", not foreign, f"{len(foreign)} spare inputs on another island's tie cell"
           + (f": {', '.join(foreign[:6])}{', ...' if len(foreign) > 6 else ''}" if foreign
              else ", every tied input on the TIEHI or TIELO of its own island"))
    result("spare_inputs_in_use", not floating, f"{len(floating)} faults on spares in use"
           + (f": {', '.join(floating[:6])}{', ...' if len(floating) > 6 else ''}" if floating
              else ", every input of a used gate driven by logic or by its own tie"))
    result("spare_flop_use", not flop_faults, f"{len(flop_faults)} spare flops half in use"
           + (f": {', '.join(flop_faults[:6])}{', ...' if len(flop_faults) > 6 else ''}" if flop_faults
              else f", {used_kinds['flop']} in use with D from logic and QN beyond its next scan input"))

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

    def nearest_of(places):
        nearest = np.full(len(centres), np.inf)
        closest = np.zeros(len(centres), dtype=int)
        for start in range(0, len(places), 16):
            block = places[start:start + 16]
            distance = (np.abs(centres[:, None, 0] - block[None, :, 0])
                        + np.abs(centres[:, None, 1] - block[None, :, 1]))
            better = distance.min(axis=1) < nearest
            closest[better] = start + distance.argmin(axis=1)[better]
            nearest = np.minimum(nearest, distance.min(axis=1))
        return nearest, closest

    report.append("")
    places_lost = []
    for kind, _ in KINDS:
        members = [name for name, (m, _, _, _) in spares.items() if kind_of(m) == kind and m in sizes]
        unused = [name for name in members if name not in in_use]
        used = [name for name in members if name in in_use]
        if not unused or not len(centres):
            result("spare_distance", False, f"{kind}: no unused spare of this kind")
            continue
        nearest, _ = nearest_of(np.array([centre(name) for name in unused]))
        worst = int(np.argmax(nearest))
        line = (f"{kind}: {len(unused)} unused, farthest cell {nearest[worst]:.1f} um away ({names[worst]}), "
                f"limit {args.limit:.0f}")
        lost = nearest > args.limit
        if not lost.any() or not used:
            result("spare_distance", not lost.any(), line)
        else:
            # the reach that the spares in use gave is listed by place, and fails only where the islands missed it
            before, _ = nearest_of(np.array([centre(name) for name in members]))
            placed_short = bool((before[lost] > args.limit).any())
            _, owner = nearest_of(np.array([centre(name) for name in used]))
            groups = defaultdict(list)
            for index in np.flatnonzero(lost):
                groups[used[owner[index]] if before[index] <= args.limit else None].append(index)
            result("spare_distance", not placed_short,
                   line + (f"; {int(lost.sum())} cells beyond it" if placed_short else
                           f", met with the {len(used)} in use counted; {int(lost.sum())} cells beyond it, by place "
                           f"below"))
            for spare, indices in sorted(groups.items(), key=lambda item: -len(item[1])):
                points = centres[indices]
                far = indices[int(np.argmax(nearest[indices]))]
                where = f"around {spare} ({centre(spare)[0]:.1f}, {centre(spare)[1]:.1f})" if spare \
                    else "beyond every spare as placed"
                places_lost.append(
                    f"{kind} reach lost {where}: {len(indices)} cells in x {points[:, 0].min():.1f} to "
                    f"{points[:, 0].max():.1f}, y {points[:, 1].min():.1f} to {points[:, 1].max():.1f} um, "
                    f"farthest {nearest[far]:.1f} um at ({centres[far][0]:.1f}, {centres[far][1]:.1f}) ({names[far]})")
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
    lines += places_lost
    lines.append(f"spare check: {len(results) - failed} passed, {failed} failed")
    (out / "spares.rpt").write_text("\n".join(report + [""] + lines) + "\n")
    units = [line for line in report if line.split(":")[0] in UNITS]
    print("\n".join(units + lines))
    print(f"islands, spares in use and ties: {out / 'spares.rpt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
