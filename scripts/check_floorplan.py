#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 63.0
COLUMN_STEP = 0.864
HALO = 2.0
LONGEST_CHAIN = 800
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYERS = {"M8", "M9"}
MACRO_ORIENTATIONS = {"N", "FN"}
PIN_SIDES = [
    (r"host_|core_clk$|core_rst_n$", "west"),
    (r"desc_|ring_|scan_", "south"),
    (r"link_tx_", "notch_south"),
    (r"link_rx_", "notch_west"),
]
CLOCK_MUXES = r"^(u_[a-z_]+_clock_mux)[./]"


class Miss(Exception):
    pass


def read_lefs(paths):
    """Size, class and pin directions of every cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and not line.startswith(" "):
                    cell = {"size": None, "block": False, "pins": {}}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    cell["block"] = True
                elif words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cell["pins"][pin] = words[1]
    missing = [name for name, cell in cells.items() if cell["size"] is None]
    if missing:
        raise Miss(f"LEF cells without a size: {missing[:5]}")
    return cells


def statements(text, section, required=True):
    """The '- ... ;' statements of a DEF section, as lists of words."""
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.S | re.M)
    if not match:
        if not required:
            return []
        raise Miss(f"no {section} section in the DEF")
    found = [body.split() for body in re.findall(r"^\s*- (.*?);\s*$", match.group(2), re.S | re.M)]
    if len(found) != int(match.group(1)):
        raise Miss(f"{section}: {len(found)} statements read, {match.group(1)} declared")
    return found


def points(words):
    """Coordinates that follow '(' in a word list, with '*' repeating the last value."""
    found = []
    last = [None, None]
    index = 0
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            found.append(tuple(last))
            index += 4
        else:
            index += 1
    return found


class Design:
    def __init__(self, path, cells):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise Miss(f"{path}: no UNITS")
        self.dbu = int(units.group(1))
        die = re.search(r"^DIEAREA (.*);", text, re.M)
        if not die:
            raise Miss(f"{path}: no DIEAREA")
        self.die = [(x / self.dbu, y / self.dbu) for x, y in points(die.group(1).split())]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            x, y, _, count_x, count_y, step_x, _ = row.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count_x) * int(step_x) / self.dbu))
        self.cells = cells
        self.instances = {}
        for words in statements(text, "COMPONENTS"):
            name, master = words[0], words[1]
            if master not in cells:
                raise Miss(f"{path}: {name} is a {master}, which no LEF gives")
            status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            if status is None:
                self.instances[name] = (master, None, None)
                continue
            at = words.index(status)
            x, y = int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu
            self.instances[name] = (master, (x, y), words[at + 5])
        self.pins = {}
        for words in statements(text, "PINS"):
            name = words[0]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            shape = points(words[words.index("LAYER"):]) if layer else []
            place = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            if layer is None or place is None or len(shape) < 3:
                self.pins[name] = None
                continue
            (x1, y1), (x2, y2), (x, y) = shape[0], shape[1], shape[2]
            self.pins[name] = (layer, ((x + x1) / self.dbu, (y + y1) / self.dbu, (x + x2) / self.dbu, (y + y2) / self.dbu))
        self.nets = {}
        self.wiring = []
        for words in statements(text, "NETS"):
            name = words[0]
            connections = []
            index = 1
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = connections
            self.wiring += [(name, layer) for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", " ".join(words[index:]))]
        self.special = []
        for words in statements(text, "SPECIALNETS", required=False):
            body = " ".join(words)
            for segment in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
                parts = segment.split()
                layer, width = parts[0], int(parts[1]) / self.dbu
                corners = [(x / self.dbu, y / self.dbu) for x, y in points(parts)]
                if corners:
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    half = width / 2
                    self.special.append((words[0], layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))

    def box(self, name):
        master, place, orientation = self.instances[name]
        width, height = self.cells[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0], place[1], place[0] + width, place[1] + height)


def outline(die):
    """Rectangle and notch of an L-shaped die whose north-east corner is cut away."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        raise Miss(f"the die is not an L with one notch: {die}")
    x0, notch_x, x1 = xs
    y0, notch_y, y1 = ys
    if (x1, y1) in die or (notch_x, notch_y) not in die:
        raise Miss(f"the die's notch is not its north-east corner: {die}")
    return (x0, y0, x1, y1), (notch_x, notch_y)


def overlap(a, b, margin=-1e-6):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def check_floorplan(design, misses, report):
    (x0, y0, x1, y1), (notch_x, notch_y) = outline(design.die)
    core = [row for row in design.rows]
    if not core:
        raise Miss("the floorplan has no rows")
    core_x0 = min(x for x, _, _ in core)
    core_y0 = min(y for _, y, _ in core)
    margin_x, margin_y = core_x0 - x0, core_y0 - y0
    core_area = ((x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
                 - (x1 - notch_x) * (y1 - notch_y))
    area = 0.0
    taps = 0.0
    for name, (master, place, _) in design.instances.items():
        width, height = design.cells[master]["size"]
        area += width * height
        if master.startswith("TAPCELL"):
            taps += width * height
    utilization = 100.0 * area / core_area
    report.append(f"floorplan: die {x1 - x0:.2f} x {y1 - y0:.2f} um, notch {x1 - notch_x:.2f} x {y1 - notch_y:.2f} um, "
                  f"L-shaped core {core_area:.0f} um2, utilization {utilization:.1f}%, "
                  f"{100.0 * (area - taps) / core_area:.1f}% with the taps aside")

    # a smaller netlist stays in the frozen outline at a lower utilization, and only one whose own width at the
    # starting utilization, rounded up to the outline's step, is over the outline's width fails
    core_width = x1 - x0 - 2 * margin_x
    core_height = y1 - y0 - 2 * margin_y
    needed_width = (area - taps) / (UTILIZATION / 100) / core_area * core_width
    needed_width = math.ceil(needed_width / COLUMN_STEP - 1e-6) * COLUMN_STEP
    if needed_width - core_width > COLUMN_STEP / 2:
        misses.append(f"the netlist needs a core {needed_width:.3f} um wide at {UTILIZATION:.0f}% utilization, "
                      f"more than the outline's {core_width:.3f} um (core {core_width:.3f} x {core_height:.3f} um)")


def check_placed(design, misses, report):
    (x0, y0, x1, y1), (notch_x, notch_y) = outline(design.die)
    notch = (notch_x, notch_y, x1, y1)

    unplaced = [name for name, (_, place, _) in design.instances.items() if place is None]
    if unplaced:
        misses.append(f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")

    # notch
    for x, y, length in design.rows:
        if overlap((x, y, x + length, y + 0.27), notch):
            misses.append(f"a row at ({x}, {y}) reaches into the notch")
    inside = [name for name in design.instances if design.instances[name][1] and overlap(design.box(name), notch)]
    if inside:
        misses.append(f"{len(inside)} instances in the notch, such as {inside[:3]}")
    for net, layer, box in design.special:
        if overlap(box, notch, -0.06):
            misses.append(f"supply wire of {net} on {layer} in the notch at {box}")
            break
    for name, pin in design.pins.items():
        if pin and overlap(pin[1], notch):
            misses.append(f"pin {name} lies in the notch")

    if not design.special:
        misses.append("the placed design has no supply wires")

    # macro orientation, keep-out and pin edge
    macros = {name: design.box(name) for name, (master, _, _) in design.instances.items() if design.cells[master]["block"]}
    report.append(f"macros: {len(macros)}")
    for name, box in macros.items():
        orientation = design.instances[name][2]
        if orientation not in MACRO_ORIENTATIONS:
            misses.append(f"macro {name} is turned {orientation}, not R0 or MY")
            continue
        front = (box[0] - HALO, box[1], box[0], box[3]) if orientation == "N" else (box[2], box[1], box[2] + HALO, box[3])
        if any(overlap(front, other) for other_name, other in macros.items() if other_name != name):
            misses.append(f"macro {name} has its pin edge against another macro")
        if front[0] < x0 or front[2] > x1:
            misses.append(f"macro {name} has its pin edge against the die's edge")
        for other_name, other in macros.items():
            if other_name < name and overlap(box, other):
                misses.append(f"macros {name} and {other_name} overlap")
    crowded = []
    for name, (master, place, _) in design.instances.items():
        if design.cells[master]["block"] or place is None:
            continue
        box = design.box(name)
        if any(overlap(box, macro, HALO - 0.01) for macro in macros.values()):
            crowded.append(name)
    if crowded:
        misses.append(f"{len(crowded)} cells within {HALO} um of a macro, such as {crowded[:3]}")

    # pin sides
    sides = defaultdict(int)
    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            misses.append(f"port {name} has no side in the floorplan's plan")
            continue
        if pin is None:
            misses.append(f"port {name} is not placed")
            continue
        layer, (left, bottom, right, top) = pin
        found = {
            "west": abs(left - x0) < 1e-3,
            "south": abs(bottom - y0) < 1e-3,
            "notch_south": abs(top - notch_y) < 1e-3 and left >= notch_x,
            "notch_west": abs(right - notch_x) < 1e-3 and bottom >= notch_y,
        }[wanted]
        if not found:
            misses.append(f"port {name} is not on the {wanted.replace('_', ' ')} edge")
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            misses.append(f"port {name} is on {layer}, above M{TOP_SIGNAL_LAYER}")
        sides[wanted] += 1
    report.append("pins: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    supply = {design.pins[name][0] for name in ("VDD", "VSS") if design.pins.get(name)}
    if not supply or not supply <= SUPPLY_PIN_LAYERS:
        misses.append(f"supply pins on {sorted(supply)}, not on M8 and M9")

    # signal layers, once routed
    high = [(net, layer) for net, layer in design.wiring if int(layer[1:]) > TOP_SIGNAL_LAYER]
    if high:
        misses.append(f"{len(high)} signal wires above M{TOP_SIGNAL_LAYER}, such as {high[:3]}")


def check_chains(design, misses, report):
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design.instances[instance][0]
            direction = design.cells[master]["pins"].get(pin)
            if direction is None:
                raise Miss(f"{instance} ({master}) has no pin {pin}")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
    pin_of = {}
    ports_on = defaultdict(list)
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                pin_of[pin] = net
                ports_on[net].append(pin)
            else:
                loads[net].append((instance, pin))

    def reach(net):
        """Scan inputs and scan outputs that a net reaches, through buffers and inverters."""
        flops, ports, seen, nets = [], [], set(), [net]
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [pin for pin in ports_on[current] if pin.startswith("scan_out")]
            for instance, pin in loads[current]:
                master = design.instances[instance][0]
                if pin == "SI":
                    flops.append(instance)
                elif set(design.cells[master]["pins"]) - {"VDD", "VSS"} == {"A", "Y"} and (instance, "Y") in net_of:
                    nets.append(net_of[(instance, "Y")])
        return flops, sorted(ports)

    domains = {}

    def domain(net, depth=0):
        if net in domains:
            return domains[net]
        if depth > 64 or net not in drivers:
            return None
        instance, _ = drivers[net]
        mux = re.match(CLOCK_MUXES, instance)
        if mux:
            found = mux.group(1)
        else:
            pins = design.cells[design.instances[instance][0]]["pins"]
            source = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            found = domain(net_of.get((instance, source)), depth + 1) if source else None
        domains[net] = found
        return found

    flops = {name for name, (master, _, _) in design.instances.items() if master.startswith(("SDF", "DFF"))}
    plain = [name for name in flops if not design.instances[name][0].startswith("SDF")]
    if plain:
        misses.append(f"{len(plain)} flops without a scan cell, such as {plain[:3]}")

    stage = {}
    for name in flops:
        match = re.match(r"^(.*sync_stage)[^0-9]*([0-9]+)", name)
        if match:
            stage[name] = (match.group(1), int(match.group(2)))
    last_stage = defaultdict(int)
    for group, number in stage.values():
        last_stage[group] = max(last_stage[group], number)

    chained = set()
    lengths = defaultdict(list)
    inputs = sorted((name for name in design.pins if name.startswith("scan_in")), key=lambda n: int(re.findall(r"\d+", n)[0]))
    if not inputs:
        raise Miss("the design has no scan_in ports")
    for port in inputs:
        index = re.findall(r"\d+", port)[0]
        net = pin_of.get(port)
        members = []
        while net is not None:
            following, ends = reach(net)
            if len(following) > 1:
                misses.append(f"chain {index} forks at net {net}")
                break
            if not following:
                break
            instance = following[0]
            if instance in chained:
                misses.append(f"chain {index} meets {instance} a second time")
                break
            chained.add(instance)
            members.append(instance)
            net = net_of.get((instance, "QN"))
        if ends != [f"scan_out[{index}]"]:
            misses.append(f"chain {index} ends at {ends or 'no port'}, not scan_out[{index}]")
        if not members:
            misses.append(f"chain {index} holds no flop")
            continue
        clocks = {domain(net_of.get((name, "CLK"))) for name in members}
        if len(clocks) != 1 or None in clocks:
            misses.append(f"chain {index} spans the clock domains {sorted(map(str, clocks))}")
        if len(members) > LONGEST_CHAIN:
            misses.append(f"chain {index} holds {len(members)} flops, over {LONGEST_CHAIN}")
        last = members[-1]
        if last in stage and stage[last][1] != last_stage[stage[last][0]]:
            misses.append(f"chain {index} ends on {last}, an early stage of a synchronizer")
        for position, name in enumerate(members[:-1]):
            if name in stage and stage[name][1] != last_stage[stage[name][0]]:
                following = members[position + 1]
                if stage.get(following) != (stage[name][0], stage[name][1] + 1):
                    misses.append(f"synchronizer stage {name} feeds the scan input of {following}")
        lengths[next(iter(clocks)) if len(clocks) == 1 else "mixed"].append(len(members))
    loose = flops - chained
    if loose:
        misses.append(f"{len(loose)} flops on no chain, such as {sorted(loose)[:3]}")
    for clock, counts in sorted(lengths.items(), key=lambda item: str(item[0])):
        report.append(f"chains: {clock} {len(counts)}, {min(counts)} to {max(counts)} flops")


def check_settings(flow, misses, report):
    def setting(path, pattern):
        text = open(os.path.join(flow, path)).read()
        found = re.findall(pattern, text, re.M)
        if not found:
            raise Miss(f"{path}: no line matches {pattern}")
        return found

    utilization = float(setting("floorplan.tcl", r"^set utilization ([0-9.]+)")[0])
    if abs(100 * utilization - UTILIZATION) > 1e-6:
        misses.append(f"the floorplan aims at {100 * utilization}% utilization")
    halo = float(setting("floorplan.tcl", r"^set halo ([0-9.]+)")[0])
    if halo < HALO:
        misses.append(f"the floorplan keeps {halo} um around macros, under {HALO}")
    for path in ("global_place.tcl", "place.tcl"):
        for layers in setting(path, r"set_routing_layers -signal (M\d+)-(M\d+)"):
            if int(layers[1][1:]) > TOP_SIGNAL_LAYER:
                misses.append(f"{path} routes signals up to {layers[1]}")
    pins = set(setting("power.tcl", r"define_pdn_grid .*-pins \{([^}]*)\}")[0].split())
    if pins != SUPPLY_PIN_LAYERS:
        misses.append(f"the power grid makes supply pins on {sorted(pins)}")
    longest = int(setting("scan_stitch.tcl", r"^set longest ([0-9]+)")[0])
    if longest > LONGEST_CHAIN:
        misses.append(f"scan stitching allows chains of {longest} flops")
    report.append(f"settings: utilization {utilization}, halo {halo} um, signal layers to M{TOP_SIGNAL_LAYER}, "
                  f"supply pins {' '.join(sorted(pins))}, chains up to {longest}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed design and the layout scripts")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    parser.add_argument("--lef", nargs="*", help="LEF files; default the ASAP7 cells and fakerams of $FLOW_HOME")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += sorted(glob.glob(os.path.join(platform, "fake*.lef")))
    misses = []
    report = []
    try:
        cells = read_lefs(lefs)
        check_settings(arguments.flow, misses, report)
        check_floorplan(Design(arguments.floorplan, cells), misses, report)
        placed = Design(arguments.placed, cells)
        check_placed(placed, misses, report)
        check_chains(placed, misses, report)
    except (Miss, OSError, ValueError, KeyError, IndexError) as error:
        misses.append(f"check could not run: {error!r}")
    for line in report:
        print(line)
    for miss in misses:
        print(f"MISS {miss}")
    print("floorplan check " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
