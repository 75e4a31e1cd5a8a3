#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    values = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", text, re.M).group(1))]
    corners = list(zip(values[0::2], values[1::2]))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            sys.exit(f"FAIL: {path}: pin {name} is not one placed rectangle")
        if place.group(3) != "N":
            sys.exit(f"FAIL: {path}: pin {name} is placed {place.group(3)}, and only N is read")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        pins.append((name, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return dbu, corners, pins


def outline(corners):
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) != 6 or len(xs) != 3 or len(ys) != 3 or (xs[1], ys[1]) not in corners:
        sys.exit(f"FAIL: the die is not a rectangle less one corner: {corners}")
    return xs, ys


def edge_of(box, xs, ys):
    """The edge that a pin rectangle lies nearest to, and its distance from it."""
    x1, y1, x2, y2 = box
    gaps = {"west": x1 - xs[0], "south": y1 - ys[0]}
    if y1 >= ys[1]:
        gaps["notch_west"] = xs[1] - x2
    if x1 >= xs[1]:
        gaps["notch_south"] = ys[1] - y2
    edge = min(gaps, key=lambda key: abs(gaps[key]))
    return edge, gaps[edge]


def main():
    parser = argparse.ArgumentParser(description="signal pins of a DEF by edge, order, layer and rectangle")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", action="append", default=[], help="comment line at the top of the table")
    args = parser.parse_args()

    dbu, corners, pins = read_def(args.design)
    xs, ys = outline(corners)
    rows = []
    for name, layer, *box in pins:
        edge, gap = edge_of(box, xs, ys)
        along = (box[1] + box[3]) / 2 if edge in ("west", "notch_west") else (box[0] + box[2]) / 2
        rows.append((edge, along, name, layer, box, gap))

    lines = [f"# {note}" for note in args.note]
    lines.append(f"# outline {' '.join(f'{x / dbu:.3f},{y / dbu:.3f}' for x, y in corners)}")
    lines.append("pin\tedge\torder\tlayer\tx1\ty1\tx2\ty2\tgap")
    for edge in ("west", "south", "notch_west", "notch_south"):
        ordered = sorted((row for row in rows if row[0] == edge), key=lambda row: row[1])
        for order, (_, _, name, layer, box, gap) in enumerate(ordered):
            lines.append("\t".join([name, edge, str(order), layer] + [f"{value / dbu:.3f}" for value in box]
                                   + [f"{gap / dbu:.3f}"]))
    open(args.out, "w").write("\n".join(lines) + "\n")
    counts = {edge: sum(row[0] == edge for row in rows) for edge in ("west", "south", "notch_west", "notch_south")}
    print(f"pin table: {len(rows)} signal pins, " + ", ".join(f"{edge} {count}" for edge, count in counts.items())
          + f", written to {args.out}")


if __name__ == "__main__":
    main()
