#!/usr/bin/env python3
import argparse
import csv
import sys

import numpy


def colour(fraction):
    # blue through green and yellow to red
    stops = numpy.array([[0, 0, 160], [0, 170, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(stops) - 1)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[high] * weight).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--rail", choices=["power", "ground"], required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in percent at the top of the colour scale")
    parser.add_argument("--out", required=True, help="PPM file")
    arguments = parser.parse_args()

    xs, ys, drops, names = [], [], [], []
    with open(arguments.voltages, newline="") as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = voltage if arguments.rail == "ground" else arguments.supply - voltage
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(drop)
            names.append(row["Instance"])
    if not drops:
        sys.exit(f"{arguments.voltages}: no pins")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

    columns = int(numpy.ceil(xs.max() / arguments.bin)) + 1
    rows = int(numpy.ceil(ys.max() / arguments.bin)) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    column = (xs / arguments.bin).astype(int)
    row = (ys / arguments.bin).astype(int)
    for index in numpy.argsort(drops):
        worst[row[index], column[index]] = drops[index]

    percent = worst / arguments.supply * 100.0
    picture = colour(numpy.nan_to_num(percent, nan=0.0) / arguments.scale)
    picture[numpy.isnan(percent)] = (255, 255, 255)
    picture = picture[::-1]
    with open(arguments.out, "wb") as file:
        file.write(f"P6 {columns} {rows} 255\n".encode())
        file.write(picture.tobytes())

    order = numpy.argsort(drops)[::-1]
    print(f"pins {len(drops)}, worst {drops[order[0]] * 1000:.1f} mV "
          f"({drops[order[0]] / arguments.supply * 100:.3f}%) at {names[order[0]]} ({xs[order[0]]:.1f}, {ys[order[0]]:.1f})")
    print(f"colour scale 0 to {arguments.scale}% of {arguments.supply} V, {arguments.bin} um cells, "
          f"{columns} x {rows}")
    seen = set()
    for index in order:
        owner = names[index].rsplit(".u_macro", 1)[0] if ".u_macro" in names[index] else None
        if owner is None or owner in seen:
            continue
        seen.add(owner)
        print(f"  {names[index]:48s} {drops[index] * 1000:6.1f} mV")
        if len(seen) == 6:
            break


if __name__ == "__main__":
    main()
