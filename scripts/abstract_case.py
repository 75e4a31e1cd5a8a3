#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# one pin of each outer edge that the cases keep, with the supply pins
KEPT_PINS = ["core_clk", "host_req_valid", "desc_in_valid", "ring_in_valid", "scan_in[0]", "VDD", "VSS"]

# link pins of the window case: the first two keep their windows, the third has none and the fourth's window runs
# along the whole notch edge
GOOD_WINDOWS = ["link_tx_clk", "link_rx_clk"]
NO_WINDOW = "link_tx_valid"
WIDE_WINDOW = "link_rx_valid"

# link pins of the trimmed case: metal of the layer's minimum width stands beside the first at the minimum spacing,
# beside the second at half of it, and across the third's window, while the fourth's window stays whole. Metal
# beside a pin reaches 0.016 um past its end, as the layout's one intruding line end does.
TRIMMED = "link_tx_clk"
TOO_CLOSE = "link_tx_valid"
CROSSED = "link_rx_valid"
UNTRIMMED = "link_rx_clk"
REACH = 0.016

# link pin of the moved case, shifted one M4 track along the notch's west edge
MOVED = "link_rx_clk"
TRACK = 0.048

NOTES = {
    "full_obstruction": "a few pins, and obstructions over the whole bounding rectangle, notch included",
    "bad_windows": (f"a few pins, obstructions over the L, {NO_WINDOW} with no window and {WIDE_WINDOW} with a "
                    "window along the whole notch edge"),
    "trimmed_windows": (f"a few pins, obstructions over the L, the window of {TRIMMED} trimmed to the minimum "
                        f"spacing, that of {TOO_CLOSE} to half of it and that of {CROSSED} closed across"),
    "moved_pin": (f"a few pins on the edges, obstructions over the L, and {MOVED} one track along its edge from "
                  "release 1.1's place"),
}


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(boxes, cut):
    pieces = []
    for box in boxes:
        if not overlaps(box, cut):
            pieces.append(box)
            continue
        x1, y1, x2, y2 = box
        cx1, cy1, cx2, cy2 = cut
        pieces += [piece for piece in [(x1, y1, x2, cy1), (x1, cy2, x2, y2), (x1, max(y1, cy1), cx1, min(y2, cy2)),
                                       (cx2, max(y1, cy1), x2, min(y2, cy2))]
                   if piece[2] > piece[0] and piece[3] > piece[1]]
    return pieces


def pin_block(text, name):
    pin = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not pin:
        sys.exit(f"FAIL: the abstract has no pin {name}")
    return pin.group(0).rstrip("\n")


def pin_shape(block):
    shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
    return shape.group(1), tuple(float(value) for value in shape.group(2, 3, 4, 5))


def window_of(name, layer, pin, obstructions, notch):
    # the opening between the pin's end and the notch edge, read off the hand-off abstract's obstruction
    x1, y1, x2, y2 = pin
    notch_x, notch_y = notch
    south = x1 >= notch_x
    if south:
        across, middle = (y2 + notch_y) / 2, (x1 + x2) / 2
        spans = [(box[0], box[2]) for box in obstructions[layer] if box[1] < across < box[3]]
    else:
        across, middle = (x2 + notch_x) / 2, (y1 + y2) / 2
        spans = [(box[1], box[3]) for box in obstructions[layer] if box[0] < across < box[2]]
    if any(low < middle < high for low, high in spans):
        sys.exit(f"FAIL: the abstract has no window at {name}")
    low = max([high for _, high in spans if high <= middle], default=None)
    high = min([low for low, _ in spans if low >= middle], default=None)
    if low is None or high is None:
        sys.exit(f"FAIL: the window at {name} is not closed along the edge")
    return (low, y2, high, notch_y) if south else (x2, low, notch_x, high)


def layer_rules(path):
    text = Path(path).read_text()
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1$", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        if width and spacing:
            rules[name] = (float(width.group(1)), float(spacing.group(1)))
    return rules


def metal_beside(pin, notch, width, offset):
    # a line of the given width beside the pin's far side, from the pin's end REACH into the window
    x1, y1, x2, y2 = pin
    if x1 >= notch[0]:
        return (x2 + offset, y2, x2 + offset + width, y2 + REACH)
    return (x2, y2 + offset, x2 + REACH, y2 + offset + width)


def metal_across(pin, window, notch, width):
    # a line of the given width across the whole window, halfway from the pin's end to the edge
    x1, y1, x2, y2 = pin
    if x1 >= notch[0]:
        middle = (y2 + notch[1]) / 2
        return (window[0], middle - width / 2, window[2], middle + width / 2)
    middle = (x2 + notch[0]) / 2
    return (middle - width / 2, window[1], middle + width / 2, window[3])


def main():
    parser = argparse.ArgumentParser(description="write an abstract that the abstract check must fail")
    parser.add_argument("--case", required=True, choices=sorted(NOTES), help="the fault to write")
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF, for its outline")
    parser.add_argument("--tech", help="the technology LEF, for the layers' minimum width and spacing")
    parser.add_argument("--out", required=True, help="path of the case without its suffix")
    args = parser.parse_args()
    note = f"generated by scripts/abstract_case.py from the hand-off abstract and the routed DEF: {NOTES[args.case]}"

    header = Path(args.layout).open().read(20000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    outline = re.search(r"^DIEAREA (.*);", header, re.M)
    if not units or not outline:
        sys.exit(f"FAIL: {args.layout} has no UNITS or DIEAREA line")
    scale = int(units.group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in points]
    width = max(x for x, _ in corners)
    height = max(y for _, y in corners)
    inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        sys.exit(f"FAIL: the outline in {args.layout} is not a rectangle less one corner")
    notch = inner[0]
    shape_l = [(0, 0, width, notch[1]), (0, notch[1], notch[0], height)]

    text = Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    if not size or not obstruction:
        sys.exit(f"FAIL: {args.lef} has no SIZE or no OBS")
    obstructions = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        if match := re.match(r"\s*LAYER (\S+) ;", line):
            layer = match.group(1)
            obstructions[layer] = []
        elif match := re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line):
            obstructions[layer].append(tuple(float(value) for value in match.groups()))
    layers = [layer for layer in obstructions if layer != "OVERLAP"]

    pins = list(KEPT_PINS)
    if args.case == "full_obstruction":
        shapes = {layer: [(0, 0, width, height)] for layer in layers}
    elif args.case == "trimmed_windows":
        if not args.tech:
            sys.exit("FAIL: the trimmed case needs --tech")
        rules = layer_rules(args.tech)
        shapes = {layer: list(shape_l) for layer in layers}
        pins += [TRIMMED, TOO_CLOSE, CROSSED, UNTRIMMED]
        for name in [TRIMMED, TOO_CLOSE, CROSSED, UNTRIMMED]:
            layer, pin = pin_shape(pin_block(text, name))
            window = window_of(name, layer, pin, obstructions, notch)
            shapes[layer] = subtract(shapes[layer], window)
            if layer not in rules:
                sys.exit(f"FAIL: {args.tech} gives no width or spacing for {layer}")
            line, spacing = rules[layer]
            if name == TRIMMED:
                shapes[layer].append(metal_beside(pin, notch, line, spacing))
            elif name == TOO_CLOSE:
                shapes[layer].append(metal_beside(pin, notch, line, spacing / 2))
            elif name == CROSSED:
                shapes[layer].append(metal_across(pin, window, notch, line))
    elif args.case == "moved_pin":
        shapes = {layer: list(shape_l) for layer in layers}
        pins += ["link_tx_clk", MOVED]
    else:
        shapes = {layer: list(shape_l) for layer in layers}
        pins += GOOD_WINDOWS + [NO_WINDOW, WIDE_WINDOW]
        for name in GOOD_WINDOWS + [WIDE_WINDOW]:
            layer, pin = pin_shape(pin_block(text, name))
            window = window_of(name, layer, pin, obstructions, notch)
            if name == WIDE_WINDOW:
                window = (window[0], notch[1], notch[0], height)
            shapes[layer] = subtract(shapes[layer], window)

    lines = [f"# {note}", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             "    DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO maglic_cce", "  FOREIGN maglic_cce 0 0 ;",
             "  CLASS BLOCK ;", f"  SIZE {size.group(1)} BY {size.group(2)} ;"]
    for name in pins:
        block = pin_block(text, name)
        if args.case == "moved_pin" and name == MOVED:
            layer, (x1, y1, x2, y2) = pin_shape(block)
            block = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", lambda match: (
                f"RECT {number(x1)} {number(y1 + TRACK)} {number(x2)} {number(y2 + TRACK)} ;"), block)
        lines.append(block)
    lines.append("  OBS")
    if args.case != "full_obstruction":
        lines.append("    LAYER OVERLAP ;")
        lines += [f"     RECT {' '.join(number(value) for value in box)} ;" for box in shape_l]
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT {' '.join(number(value) for value in box)} ;" for box in shapes[layer]]
    lines += ["  END", "END maglic_cce", "END LIBRARY", ""]
    Path(args.out + ".lef").write_text("\n".join(lines))

    Path(args.out + ".def").write_text("\n".join([
        f"# {note}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN maglic_cce ;",
        units.group(0), outline.group(0), "END DESIGN", ""]))
    print(f"wrote {args.out}.lef ({len(pins)} pins, {len(layers)} layers obstructed) and {args.out}.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
