#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout"
layouts = {}


def layer_names():
    names = {}
    technology = ElementTree.parse(PLATFORM / "asap7.lyt")
    for text in technology.getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    properties = ElementTree.parse(PLATFORM / "asap7.lyp")
    for entry in properties.getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "")
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), re.sub(r" drawing$", "", label))
    return names


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"FAIL: {path} has {len(layout.top_cells())} top cells, so there is no single mask to compare")
    return layout


def flat_counts(layout):
    # each cell's own shapes times the number of its placements under the top cell
    placements = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = placements.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + times * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(times * layout.cell(index).shapes(layer).size()
                                                  for index, times in placements.items())
    return counts


def start_worker(before, after):
    layouts["before"] = load(before)
    layouts["after"] = load(after)


def compare_layer(key):
    before = layouts["before"]
    after = layouts["after"]
    store = db.DeepShapeStore()
    regions = []
    texts = []
    for layout in (before, after):
        layer = layout.find_layer(*key)
        if layer is None:
            regions.append(db.Region())
            texts.append(set())
            continue
        top = layout.top_cell()
        regions.append(db.Region(top.begin_shapes_rec(layer), store))
        shapes = top.begin_shapes_rec(layer)
        shapes.shape_flags = db.Shapes.STexts
        texts.append({(text.string, text.x, text.y) for text in db.Texts(shapes).each()})

    # polygons by an exact XOR of the flattened top cells, labels by position and string
    difference = regions[0] ^ regions[1]
    labels = len(texts[0] ^ texts[1])
    if difference.is_empty():
        return key, 0.0, 0, labels
    return key, difference.area() * before.dbu * before.dbu, difference.count(), labels


def main():
    parser = argparse.ArgumentParser(description="per-layer comparison of two GDS files, by XOR of their top cells")
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--jobs", type=int, default=3, help="layers compared at once, each job holding both layouts")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    for path in (args.before, args.after):
        if not Path(path).is_file():
            sys.exit(f"FAIL: missing {path}")
    start = time.time()
    names = layer_names()
    sums = [hashlib.sha256(Path(path).read_bytes()).hexdigest() for path in (args.before, args.after)]
    before = load(args.before)
    after = load(args.after)
    if before.dbu != after.dbu:
        sys.exit(f"FAIL: database units differ ({before.dbu} and {after.dbu} um)")
    counts = [flat_counts(before), flat_counts(after)]
    keys = sorted(set(counts[0]) | set(counts[1]))

    with ProcessPoolExecutor(max_workers=args.jobs, initializer=start_worker,
                             initargs=(args.before, args.after)) as pool:
        compared = {key: rest for key, *rest in pool.map(compare_layer, keys)}

    rows = []
    changed = []
    for key in keys:
        area, polygons, labels = compared[key]
        differs = bool(polygons or labels)
        name = names.get(key, "unnamed")
        if differs:
            changed.append(f"{name} ({key[0]}/{key[1]})")
        rows.append([f"{key[0]}/{key[1]}", name, str(counts[0].get(key, 0)), str(counts[1].get(key, 0)),
                     f"{area:.4f}", str(polygons), str(labels), "yes" if differs else "no"])

    header = ["GDS layer", "name", "shapes before", "shapes after", "XOR area um2", "XOR polygons",
              "labels changed", "differs"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    lines = [f"before: {args.before} (top cell {before.top_cell().name}, sha256 {sums[0]})",
             f"after:  {args.after} (top cell {after.top_cell().name}, sha256 {sums[1]})",
             "", *table, "",
             f"layers that differ: {', '.join(changed) if changed else 'none'}",
             f"{len(keys)} layers compared in {time.time() - start:.0f} s"]
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
