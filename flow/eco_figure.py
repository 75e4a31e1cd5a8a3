#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ISLAND = re.compile(r"^spare_(\d+)_")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROTATED = {"E", "W", "FE", "FW"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VIA = "via"

WHITE = (255, 255, 255)
CORE = (236, 236, 236)
EDGE = (40, 40, 40)
MACRO = (196, 198, 216)
MACRO_EDGE = (150, 152, 176)
ISLAND_FILL = (214, 190, 120)
SPARE_USED = (214, 16, 16)
RELEASE_CELL = (24, 84, 200)
OLD_WIRE = (150, 150, 150)
FRAME = (60, 60, 60)
CELL = (212, 212, 212)
CELL_EDGE = (172, 172, 172)
VIA_MARK = (20, 20, 20)
MARGIN_PIXELS = 12
GAP = 24
# release cells this close to a used island share its close-up, and every close-up keeps a border around them (um)
REACH = 5.0
MARGIN = 1.0
COLUMN_LIMIT = 0.45

LAYERS = {"M1": (120, 120, 120), "M2": (0, 160, 60), "M3": (240, 140, 0), "M4": (150, 60, 200),
          "M5": (0, 170, 200), "M6": (170, 150, 0), "M7": (230, 70, 160)}
OTHER_LAYER = (0, 0, 0)


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_lines(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in read_lines(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return {name: (width, height, name in blocks) for name, (width, height) in sizes.items()}


def route_shapes(tokens):
    # each wire is a zero-width segment, each patch a small box and each via a point, all in DEF units
    shapes = []
    routing = False
    layer = point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 2 < len(tokens) and tokens[index + 1] in ROUTING
            if routing:
                layer, point = tokens[index + 2], None
            index += 3 if routing else 2
        elif not routing:
            index += 1
        elif token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif token in ("(", "VIRTUAL"):
            start = index + (2 if token == "VIRTUAL" else 1)
            end = tokens.index(")", start)
            values = tokens[start:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and token == "(":
                shapes.append((layer, point[0], point[1], x, y))
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            if tokens[index - 1] == ")" and token not in (";", "TAPER"):
                shapes.append((VIA, *point, *point))
            index += 1
    return shapes


def read_def(path, nets, components):
    units, die, cells, wires = None, None, {}, {}
    section = None
    statement = name = None
    for line in read_lines(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            elif line.startswith("COMPONENTS") and components:
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                           match.group(5))
        elif statement is None and line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            if name in nets:
                statement = [line]
        elif statement is not None:
            statement.append(line)
        if statement is not None and line.rstrip().endswith(";"):
            tokens = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
            try:
                wires[name] = route_shapes(tokens)
            except (ValueError, IndexError, TypeError):
                fail(f"routing of net {name} in {path} not understood")
            statement = None
    if units is None or not die:
        fail(f"{path} has no units or no die area")
    if components and not cells:
        fail(f"{path} has no placed component")
    return units, die, cells, wires


def read_patch(path):
    instances = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"{path} line {number} is not INSTANCE PIN NET")
        if words[0] not in instances:
            instances.append(words[0])
    if not instances:
        fail(f"{path} names no instance")
    return instances


def enclosing(boxes, margin=0.0):
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def slabs(polygon):
    # a rectilinear outline as horizontal bands of boxes, from the crossings of its vertical edges
    edges = [(a, b) for a, b in zip(polygon, polygon[1:] + polygon[:1]) if a[0] == b[0]]
    levels = sorted({y for _, y in polygon})
    boxes = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        boxes += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
    return boxes


class Panel:
    def __init__(self, image, left, top, bounds, scale):
        self.image, self.left, self.top, self.bounds, self.scale = image, left, top, bounds, scale
        self.width = round((bounds[2] - bounds[0]) * scale)
        self.height = round((bounds[3] - bounds[1]) * scale)

    def pixel(self, x, y):
        return self.left + (x - self.bounds[0]) * self.scale, self.top + (self.bounds[3] - y) * self.scale

    def pixels(self, x0, y0, x1, y1, least, grow):
        # boxes thinner than the least width in pixels are widened about their middle, so wires stay visible
        (left, bottom), (right, top) = self.pixel(min(x0, x1), min(y0, y1)), self.pixel(max(x0, x1), max(y0, y1))
        if right - left < least:
            middle = (left + right) / 2
            left, right = middle - least / 2, middle + least / 2
        if bottom - top < least:
            middle = (top + bottom) / 2
            top, bottom = middle - least / 2, middle + least / 2
        return left - grow, top - grow, right + grow, bottom + grow

    def paint(self, left, top, right, bottom, colour, alpha=1.0):
        left, right = max(round(left), self.left), min(round(right), self.left + self.width)
        top, bottom = max(round(top), self.top), min(round(bottom), self.top + self.height)
        if left < right and top < bottom:
            area = self.image[top:bottom, left:right]
            area[:] = (1 - alpha) * area + alpha * np.array(colour)

    def box(self, x0, y0, x1, y1, colour, least=1.0, alpha=1.0):
        self.paint(*self.pixels(x0, y0, x1, y1, least, 0), colour, alpha)

    def frame(self, x0, y0, x1, y1, colour, thickness, grow=0):
        left, top, right, bottom = self.pixels(x0, y0, x1, y1, 1, grow)
        self.paint(left, top, right, top + thickness, colour)
        self.paint(left, bottom - thickness, right, bottom, colour)
        self.paint(left, top, left + thickness, bottom, colour)
        self.paint(right - thickness, top, right, bottom, colour)

    def disc(self, x, y, radius, colour):
        column, row = self.pixel(x, y)
        rows, columns = np.ogrid[self.top:self.top + self.height, self.left:self.left + self.width]
        inside = (rows - row) ** 2 + (columns - column) ** 2 <= radius ** 2
        self.image[self.top:self.top + self.height, self.left:self.left + self.width][inside] = colour


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="picture of a metal-only ECO on the layout")
    parser.add_argument("--start", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO layout")
    parser.add_argument("--patch", required=True, help="patch file, INSTANCE PIN NET lines")
    parser.add_argument("--nets", required=True, help="nets that the ECO routed, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every master in the layout")
    parser.add_argument("--region", nargs=4, type=float, default=[120, 15, 180, 150], metavar=("X0", "Y0", "X1", "Y1"),
                        help="region of the patch in um, drawn magnified")
    parser.add_argument("--height", type=int, default=1000, help="height of the panels in pixels")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    instances = read_patch(arguments.patch)
    nets = {line.strip().replace("\\", "") for line in read_lines(arguments.nets) if line.strip()}
    if not nets:
        fail(f"{arguments.nets} names no net")
    units, die, cells, wires = read_def(arguments.eco, nets, True)
    _, _, _, old_wires = read_def(arguments.start, nets, False)

    missing = {"masters without a LEF": sorted({master for master, _, _, _ in cells.values() if master not in masters}),
               "patch instances not in the layout": [name for name in instances if name not in cells],
               "nets not in the layout": sorted(nets - set(wires))}
    if any(missing.values()):
        fail("; ".join(f"{len(names)} {kind} ({', '.join(names[:3])})" for kind, names in missing.items() if names))
    if not any(wires.values()):
        fail(f"no net of {arguments.nets} is routed in {arguments.eco}")
    if not old_wires:
        fail(f"no net of {arguments.nets} is in {arguments.start}")

    # cells in um, lower left and upper right
    def footprint(name):
        master, x, y, orient = cells[name]
        width, height = masters[master][:2]
        if orient in ROTATED:
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    used = [name for name in instances if ISLAND.match(name)]
    release = [name for name in instances if not ISLAND.match(name)]
    marked = [(name, RELEASE_CELL) for name in release] + [(name, SPARE_USED) for name in used]
    macros = [name for name, (master, _, _, _) in cells.items() if masters[master][2]]
    spares = [name for name in cells if ISLAND.match(name)]
    members = defaultdict(list)
    for name in spares:
        members[ISLAND.match(name).group(1)].append(footprint(name))
    islands = {island: enclosing(boxes) for island, boxes in members.items()}

    def segments(net_wires, vias):
        for net in sorted(net_wires):
            for layer, x0, y0, x1, y1 in net_wires[net]:
                if (layer == VIA) == vias:
                    yield layer, x0 / units, y0 / units, x1 / units, y1 / units

    # close-ups of each island that the patch uses, widened to the release cells within reach of it
    windows = []
    for island in sorted({ISLAND.match(name).group(1) for name in used}):
        reach = enclosing([islands[island]], REACH)
        near = [footprint(name) for name in release if overlaps(footprint(name), reach)]
        windows.append(enclosing([islands[island]] + near, MARGIN))
    windows.sort(key=lambda window: -window[3])

    # the whole block, the patch region and the close-ups, side by side at one height
    outline = [(x / units, y / units) for x, y in die]
    whole = (min(x for x, _ in outline), min(y for _, y in outline), max(x for x, _ in outline),
             max(y for _, y in outline))
    region = tuple(arguments.region)
    if not (whole[0] <= region[0] < region[2] <= whole[2] and whole[1] <= region[1] < region[3] <= whole[3]):
        fail(f"region {region} is not inside the die {whole}")
    height = arguments.height
    main_scale = height / (whole[3] - whole[1])
    detail_scale = height / (region[3] - region[1])
    main_width = round((whole[2] - whole[0]) * main_scale)
    detail_width = round((region[2] - region[0]) * detail_scale)
    # the close-ups fill the height, unless their widest would then pass the column's limit
    column = scale = 0
    if windows:
        scale = min((height - GAP * (len(windows) - 1)) / sum(y1 - y0 for _, y0, _, y1 in windows),
                    COLUMN_LIMIT * height / max(x1 - x0 for x0, _, x1, _ in windows))
        column = round(max(x1 - x0 for x0, _, x1, _ in windows) * scale)
    width = main_width + detail_width + column + GAP * (2 if windows else 1) + 2 * MARGIN_PIXELS
    image = np.full((height + 2 * MARGIN_PIXELS, width, 3), WHITE, np.uint8)
    main = Panel(image, MARGIN_PIXELS, MARGIN_PIXELS, whole, main_scale)
    detail = Panel(image, main.left + main_width + GAP, MARGIN_PIXELS, region, detail_scale)
    closeups = []
    top = MARGIN_PIXELS
    for window in windows:
        left = detail.left + detail_width + GAP + (column - round((window[2] - window[0]) * scale)) // 2
        panel = Panel(image, left, top, window, scale)
        closeups.append(panel)
        top += panel.height + GAP

    # block, macros and spare islands
    for panel in [main, detail] + closeups:
        for box in slabs(outline):
            panel.box(*box, CORE)
        for name in macros:
            panel.box(*footprint(name), MACRO_EDGE)
            panel.paint(*panel.pixels(*footprint(name), 1, -1.5), MACRO)
        for a, b in zip(outline, outline[1:] + outline[:1]):
            panel.box(*a, *b, EDGE, least=2)
    for box in islands.values():
        main.box(*box, ISLAND_FILL, least=3, alpha=0.6)
    for name in spares:
        detail.box(*footprint(name), ISLAND_FILL, alpha=0.6)
    logic = {name: footprint(name) for name, (master, _, _, _) in cells.items()
             if not PHYSICAL.match(master) and not masters[master][2]}
    for panel in closeups:
        for name, box in logic.items():
            if overlaps(box, panel.bounds):
                panel.box(*box, ISLAND_FILL if ISLAND.match(name) else CELL)
                panel.frame(*box, CELL_EDGE, 1)

    # the start's wiring of the same nets, grey under the new wiring, so that wiring taken away shows
    for layer, x0, y0, x1, y1 in segments(old_wires, False):
        detail.box(x0, y0, x1, y1, OLD_WIRE, least=4)
        for panel in closeups:
            panel.box(x0, y0, x1, y1, OLD_WIRE, least=6)

    # cells of the patch
    for name, colour in marked:
        x0, y0, x1, y1 = footprint(name)
        main.disc((x0 + x1) / 2, (y0 + y1) / 2, 4, colour)
        detail.box(x0, y0, x1, y1, colour, least=4)
        for panel in closeups:
            panel.box(x0, y0, x1, y1, colour)
            panel.frame(x0, y0, x1, y1, tuple(value // 2 for value in colour), 1)

    # the ECO's wiring, lower layers first
    for layer, x0, y0, x1, y1 in sorted(segments(wires, False), key=lambda shape: (shape[0] not in LAYERS, shape[0])):
        colour = LAYERS.get(layer, OTHER_LAYER)
        main.box(x0, y0, x1, y1, colour, least=2)
        detail.box(x0, y0, x1, y1, colour, least=2)
        for panel in closeups:
            panel.box(x0, y0, x1, y1, colour, least=3)
    for _, x, y, _, _ in segments(wires, True):
        for panel in closeups:
            panel.box(x, y, x, y, VIA_MARK, least=4)

    # frames: the patch cells in the region, and each view where the next one magnifies it
    for name, colour in marked:
        detail.frame(*footprint(name), colour, 2, grow=3)
    main.frame(*region, FRAME, 2)
    detail.frame(*region, FRAME, 2)
    for panel in closeups:
        detail.frame(*panel.bounds, FRAME, 1)
        panel.frame(*panel.bounds, FRAME, 2)

    write_png(arguments.png, image)
    count = sum(1 for _ in segments(wires, False))
    print(f"{arguments.png}: {len(used)} used spares in {len(windows)} islands, {len(release)} release cells, "
          f"{count} wire shapes on {len(wires)} nets, {width} x {height + 2 * MARGIN_PIXELS} pixels")


if __name__ == "__main__":
    main()
