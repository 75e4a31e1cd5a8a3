#!/usr/bin/env python3
"""Picture of the ECO layout: the outline, the SRAM macros, and the cells that the ECO added or moved (patch cells
red, repair cells orange, moved release cells blue), drawn from the start and the ECO DEF as SVG and turned into
PNG. It has no text, so that it needs no font."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    die, units, cells = None, 1000, {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if die is None or not cells:
        sys.exit(f"FAIL: {path} has no die area or no placed component")
    return die, units, cells


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--moved", required=True, help="the ECO stage's list of moved start cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    die, units, cells = read_def(arguments.eco)
    _, _, start = read_def(arguments.start)
    sizes = macro_sizes(arguments.lef)
    moved = [line.strip() for line in open(arguments.moved) if line.strip()]
    added = [name for name, (master, _, _) in cells.items() if name not in start and not FILL.match(master)]
    patch = [name for name in added if name.startswith(arguments.prefix)]
    repair = [name for name in added if not name.startswith(arguments.prefix)]
    missing = [name for name in moved if name not in cells]
    if missing or not patch:
        sys.exit(f"FAIL: moved cells not in the ECO layout {missing[:3]}, or no patch cell")

    scale = 2.0  # pixels per um
    width = max(x for x, _ in die) / units
    height = max(y for _, y in die) / units

    def point(x, y):
        return x / units * scale, (height - y / units) * scale

    shapes = []
    outline = " ".join("%.1f,%.1f" % point(x, y) for x, y in die)
    shapes.append(f'<polygon points="{outline}" fill="#eeeeee" stroke="#000000" stroke-width="3"/>')
    for name, (master, x, y) in cells.items():
        if master in sizes:
            left, top = point(x, y + sizes[master][1] * units)
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{sizes[master][0] * scale:.1f}" '
                          f'height="{sizes[master][1] * scale:.1f}" fill="#c8c8d8" stroke="#888" stroke-width="0.5"/>')
    for names, colour, radius in ((moved, "#1f5fbf", 4), (repair, "#e08000", 3), (patch, "#d01010", 4)):
        for name in names:
            cx, cy = point(cells[name][1], cells[name][2])
            shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{radius}" fill="{colour}" fill-opacity="0.85"/>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" height="{height * scale:.0f}">'
           f'<rect width="100%" height="100%" fill="white"/>' + "".join(shapes) + "</svg>\n")
    source = Path(arguments.png).with_suffix(".svg")
    if not str(source).startswith("build"):
        source = Path("build") / source.name
    source.parent.mkdir(parents=True, exist_ok=True)
    source.write_text(svg)
    subprocess.run(["magick", str(source), "-colors", "32", "-strip", arguments.png], check=True)
    print(f"{arguments.png}: {len(patch)} patch cells, {len(repair)} repair cells, {len(moved)} moved")


if __name__ == "__main__":
    sys.exit(main())
