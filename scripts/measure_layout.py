#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
INSERTION_PS = 380.0
SKEW_PS = 60.0
SCHEDULE_TOLERANCE_PS = 15.0
HOLD_SHARE_PCT = 7.0
SLVT_SHARE_PCT = 25.0
UTILIZATION_PCT = 63.0
COLUMN_STEP_UM = 0.864
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0
CLOCK_PIN_SLEW_PS = 60.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_")
LEF_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"


class Misses:
    def __init__(self):
        self.rows = []

    def check(self, key, passed, figure):
        if not passed:
            self.rows.append((key, figure))
        return "pass" if passed else "MISS"


def session(corner, layout, spef, from_signoff, out):
    environment = dict(os.environ, MEASURE_CORNER=corner, MEASURE_LAYOUT=str(layout), MEASURE_SPEF=str(spef),
                       MEASURE_OWN_SPEF="0" if from_signoff else "1", MEASURE_OUTPUT=str(out / f"{corner}.tsv"))
    log = open(out / f"{corner}.log", "w")
    return subprocess.Popen(["openroad", "-no_splash", "-exit", "scripts/measure_layout.tcl"],
                            env=environment, stdout=log, stderr=subprocess.STDOUT)


def read_session(path):
    data = {"flops": {}, "macros": {}, "cells": [], "missing": [], "end": None, "sinks": {}, "periods": {},
            "ports": set(), "slews": {}}
    if not path.exists():
        return data
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        if kind == "flop":
            data["flops"][words[1]] = (float(words[2]) + float(words[3])) / 2
        elif kind == "macro":
            data["macros"][words[1].replace("\\", "")] = (float(words[2]) + float(words[3])) / 2
        elif kind == "sink":
            data["sinks"].setdefault(words[1], {})[words[2]] = (float(words[3]) + float(words[4])) / 2
        elif kind == "period":
            data["periods"][words[1]] = float(words[2])
        elif kind == "port":
            data["ports"].add(words[1])
        elif kind == "slew":
            data["slews"][words[1]] = float(words[2])
        elif kind == "cell":
            data["cells"].append((words[1], words[2], words[3], float(words[4])))
        elif kind == "missing":
            data["missing"].append(words[1])
        elif kind in ("die", "core"):
            data[kind] = [int(word) for word in words[1:]]
        elif kind in ("corner", "parasitics"):
            data[kind] = words[1]
        elif kind == "end":
            data["end"] = int(words[1])
        else:
            raise SystemExit(f"FAIL: {path}: unread line {line.strip()[:80]}")

    # macro clock pins belong to their offset groups, not to the core flops
    for pin in data["macros"]:
        data["flops"].pop(pin, None)
        data["flops"].pop(pin.replace("[", "\\[").replace("]", "\\]"), None)
    return data


def l_core_area(die, core):
    """Area of the die's outline drawn in by the core margin (A - P m + 4 m^2 for a rectilinear outline)."""
    dbu, points = die[0], die[1:]
    corners = list(zip(points[0::2], points[1::2]))
    if corners[0] == corners[-1]:
        corners = corners[:-1]
    area = 0.0
    perimeter = 0.0
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        area += x1 * y2 - x2 * y1
        perimeter += abs(x2 - x1) + abs(y2 - y1)
    margin = core[1] - min(x for x, _ in corners)
    return (abs(area) / 2 - perimeter * margin + 4 * margin * margin) / dbu / dbu


def read_schedule(path):
    rows = list(csv.DictReader(open(path)))
    if not rows or set(rows[0]) != {"group", "pins", "planned_ps", "reason"}:
        raise SystemExit(f"FAIL: {path} needs the columns group,pins,planned_ps,reason")
    for row in rows:
        row["planned_ps"] = float(row["planned_ps"])
    return rows


def lef_sizes():
    sizes = {}
    for path in LEF_FOLDER.glob("*.lef"):
        cell = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
            elif words[:1] == ["SIZE"] and cell:
                sizes[cell] = float(words[1]) * float(words[3])
    return sizes


def starting_utilization(floorplan):
    """Cells, taps and macros over the L-shaped core, from the floorplan's DEF, with and without the taps, and the
    width that the netlist alone needs at the starting utilization against the core's width."""
    sizes = lef_sizes()
    text = open(floorplan).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", text, re.M).group(1))]
    rows = [int(value) for value in re.findall(r"^ROW \S+ \S+ (-?\d+) ", text, re.M)]
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    area = 0.0
    taps = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        if master not in sizes:
            raise SystemExit(f"FAIL: {floorplan}: no LEF gives {master}")
        if not FILL.match(master):
            area += sizes[master]
        if master.startswith("TAPCELL"):
            taps += sizes[master]
    core = l_core_area([dbu] + die, [dbu, min(rows)])
    xs = [value for value in die[0::2]]
    width = (max(xs) - min(xs) - 2 * (min(rows) - min(xs))) / dbu
    needed = (area - taps) / (UTILIZATION_PCT / 100) / core * width
    needed = math.ceil(needed / COLUMN_STEP_UM - 1e-6) * COLUMN_STEP_UM
    return 100 * area / core, 100 * (area - taps) / core, needed, width


def find_spef(layout, out, signoff):
    """The sign-off run's SPEF if it is newer than the layout, else this script's own extraction."""
    found = [Path(path) for path in glob.glob(f"{signoff}/**/*.spef", recursive=True)]
    found = [path for path in found if path.stat().st_mtime > layout.stat().st_mtime]
    if found:
        return max(found, key=lambda path: path.stat().st_mtime), True
    own = out / "maglic_cce.spef"
    if own.exists() and own.stat().st_mtime < layout.stat().st_mtime:
        own.unlink()
    return own, False


def main():
    parser = argparse.ArgumentParser(description="clock tree, skew schedule, hold buffers, SLVT and utilization")
    parser.add_argument("--layout", required=True, help="routed or clock-tree DEF")
    parser.add_argument("--floorplan", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--schedule", default="flow/skew_schedule.csv")
    parser.add_argument("--out", default="build/measure")
    parser.add_argument("--signoff", default="build/signoff/maglic_cce",
                        help="folder of the sign-off run of this layout, whose SPEF is read when it is newer")
    args = parser.parse_args()

    layout = Path(args.layout)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [layout, Path(args.schedule), Path("scripts/measure_layout.tcl")] + (
            [Path(args.floorplan)] if args.floorplan else []):
        if not path.exists():
            sys.exit(f"FAIL: missing {path}")
    schedule = read_schedule(args.schedule)

    # one openroad session a corner, the slow one first when it has to extract
    spef, from_signoff = find_spef(layout, out, args.signoff)
    for corner in CORNERS:
        (out / f"{corner}.tsv").unlink(missing_ok=True)
    if not spef.exists():
        first = session("SS", layout, spef, from_signoff, out)
        first.wait()
        rest = [session(corner, layout, spef, from_signoff, out) for corner in CORNERS[1:]]
        codes = [first.returncode] + [process.wait() for process in rest]
    else:
        codes = [process.wait() for process in [session(corner, layout, spef, from_signoff, out) for corner in CORNERS]]
    sessions = {corner: read_session(out / f"{corner}.tsv") for corner in CORNERS}
    for corner in CORNERS:
        sessions[corner]["unread"] = open(out / f"{corner}.log").read().count("STA-1652")
    broken = [corner for corner, code in zip(CORNERS, codes)
              if code or sessions[corner]["end"] is None or sessions[corner]["missing"]
              or not sessions[corner]["flops"] or sessions[corner]["unread"]]
    if broken:
        for corner in broken:
            print(f"FAIL: the {corner} session ended with exit {codes[CORNERS.index(corner)]}, "
                  f"{len(sessions[corner]['missing'])} clock pins without an arrival, "
                  f"{sessions[corner]['unread']} SPEF nodes not found; see {out / (corner + '.log')}")
        sys.exit(1)

    misses = Misses()
    table = []
    parasitics = f"SPEF of the sign-off run, {spef}" if from_signoff else sessions["SS"]["parasitics"]

    # insertion delay and skew at the core flops
    spread = {}
    mean = {}
    for corner in CORNERS:
        times = list(sessions[corner]["flops"].values())
        mean[corner] = sum(times) / len(times)
        spread[corner] = (min(times), max(times))
    flops = len(sessions["SS"]["flops"])
    latest = spread["SS"][1]
    table.append(("insertion_delay_ps", f"{latest:.1f}", f"<= {INSERTION_PS:.0f} at SS",
                  misses.check("insertion_delay_ps", latest <= INSERTION_PS,
                               f"{latest:.1f} ps at SS, limit {INSERTION_PS:.0f}")))
    for corner in CORNERS[1:]:
        table.append((f"insertion_delay_ps {corner}", f"{spread[corner][1]:.1f}", f"<= {INSERTION_PS:.0f}",
                      misses.check(f"insertion_delay_ps_{corner}", spread[corner][1] <= INSERTION_PS,
                                   f"{spread[corner][1]:.1f} ps at {corner}, limit {INSERTION_PS:.0f}")))
    skews = {corner: spread[corner][1] - spread[corner][0] for corner in CORNERS}
    for corner in CORNERS:
        table.append((f"clock_skew_ps {corner}", f"{skews[corner]:.1f}", f"<= {SKEW_PS:.0f}",
                      "pass" if skews[corner] <= SKEW_PS else "MISS"))
    widest = max(CORNERS, key=skews.get)
    misses.check("clock_skew_ps", skews[widest] <= SKEW_PS,
                 f"{skews[widest]:.1f} ps at {widest} over {flops} core flops, limit {SKEW_PS:.0f}")

    # skew schedule
    lines = [f"{'pin':48} {'group':7} {'plan':>6} " + " ".join(f"{corner:>6}" for corner in CORNERS) + "  error at SS",
             "mean core flop arrival " + ", ".join(f"{corner} {mean[corner]:.1f} ps" for corner in CORNERS)]
    worst = 0.0
    worst_at = {corner: 0.0 for corner in CORNERS}
    unmatched = []
    reasons = []
    for pin in sorted(sessions["SS"]["macros"]):
        instance = pin.rsplit("/", 1)[0]
        rows = [row for row in schedule if fnmatch.fnmatchcase(instance, row["pins"])]
        if len(rows) != 1:
            unmatched.append(f"{pin} matches {len(rows)} rows")
            continue
        row = rows[0]
        if (row["group"], row["reason"]) not in reasons:
            reasons.append((row["group"], row["reason"]))
        achieved = {corner: sessions[corner]["macros"][pin] - mean[corner] for corner in CORNERS}
        error = achieved["SS"] - row["planned_ps"]
        worst = max(worst, abs(error))
        for corner in CORNERS:
            worst_at[corner] = max(worst_at[corner], abs(achieved[corner] - row["planned_ps"]))
        lines.append(f"{pin:48} {row['group']:7} {row['planned_ps']:6.0f} "
                     + " ".join(f"{achieved[corner]:6.1f}" for corner in CORNERS)
                     + f"  {error:+6.1f}{'  MISS' if abs(error) > SCHEDULE_TOLERANCE_PS else ''}")
    lines.append("")
    lines += [f"{group}: {reason}" for group, reason in reasons]
    (out / "skew_schedule.rpt").write_text("\n".join(lines) + "\n")
    macros = len(sessions["SS"]["macros"])
    table.append(("skew_schedule_ps", f"{worst:.1f}", f"<= {SCHEDULE_TOLERANCE_PS:.0f} of plan at SS",
                  misses.check("skew_schedule_ps", worst <= SCHEDULE_TOLERANCE_PS and not unmatched,
                               f"{worst:.1f} ps off plan at SS over {macros} macro clock pins"
                               + (f", {len(unmatched)} pins in no single group" if unmatched else ""))))
    for corner in CORNERS[1:]:
        table.append((f"skew_schedule_ps {corner}", f"{worst_at[corner]:.1f}", "measured, judged at SS", "info"))

    # registers on port paths against their clock's mean arrival, at every corner
    # the limit is 5% of the clock's period or 30 ps, whichever is larger
    for clock in ["core_clk", "link_tx_clk", "link_rx_clk", "ring_clk"]:
        period = sessions["SS"]["periods"].get(clock)
        if period is None:
            continue
        limit = max(PORT_SKEW_SHARE * period, PORT_SKEW_FLOOR_PS)
        for corner in CORNERS:
            times = sessions[corner]["flops"] if clock == "core_clk" else sessions[corner]["sinks"].get(clock, {})
            if not times:
                continue
            centre = sum(times.values()) / len(times)
            ports = [pin for pin in times if pin.rsplit("/", 1)[0] in sessions["SS"]["ports"]]
            far = max((abs(times[pin] - centre) for pin in ports), default=0.0)
            key = f"port_register_skew_ps {clock} {corner}"
            table.append((key, f"{far:.1f}", f"<= {limit:.1f} of the mean, {len(ports)} registers",
                          misses.check(key.replace(" ", "_"), far <= limit,
                                       f"{far:.1f} ps from the mean of {clock} at {corner}, limit {limit:.1f}")))

    # slew at the clock pins of registers, macros and clock gates, judged at TT
    for corner in CORNERS:
        slews = sessions[corner]["slews"]
        pin, slew = max(slews.items(), key=lambda item: item[1]) if slews else ("none", 0.0)
        if corner == "TT":
            table.append((f"clock_pin_slew_ps {corner}", f"{slew:.1f}", f"<= {CLOCK_PIN_SLEW_PS:.0f} at TT",
                          misses.check("clock_pin_slew_ps", slew <= CLOCK_PIN_SLEW_PS and slews,
                                       f"{slew:.1f} ps at {pin}, TT, limit {CLOCK_PIN_SLEW_PS:.0f}")))
        else:
            table.append((f"clock_pin_slew_ps {corner}", f"{slew:.1f}", "measured, judged at TT", "info"))

    # hold buffers, SLVT and utilization
    # spare cells are neither hold buffers nor SLVT, so both shares are judged without them, which gives the larger
    # figure, and given with them beside it
    cells = [cell for cell in sessions["SS"]["cells"] if cell[2] != "BLOCK"]
    everything = [cell for cell in cells if not PHYSICAL.match(cell[1])]
    spares = [cell for cell in everything if SPARE.match(cell[0])]
    logic = [cell for cell in everything if not SPARE.match(cell[0])]
    holds = [cell for cell in logic if HOLD_BUFFER.match(cell[0])]
    logic_area = sum(cell[3] for cell in logic)
    spare_area = sum(cell[3] for cell in spares)
    hold_area = sum(cell[3] for cell in holds)
    hold_share = 100 * hold_area / logic_area
    hold_share_all = 100 * hold_area / (logic_area + spare_area)
    (out / "hold_buffers.rpt").write_text(
        f"hold buffers {len(holds)}, {hold_area:.1f} um2 of {logic_area:.1f} um2 standard cells "
        f"(fill, decap, tap and spare cells left out), {hold_share:.2f}%\n"
        f"with the {len(spares)} spare cells ({spare_area:.1f} um2) counted, {hold_share_all:.2f}%\n")
    table.append(("hold_buffer_area_pct", f"{hold_share:.2f}", f"< {HOLD_SHARE_PCT:.0f}, spares out",
                  misses.check("hold_buffer_area_pct", hold_share < HOLD_SHARE_PCT,
                               f"{hold_share:.2f}% of standard-cell area, limit {HOLD_SHARE_PCT:.0f}")))
    table.append(("hold_buffer_area_pct all", f"{hold_share_all:.2f}", "spares in", "info"))
    slvt = sum(cell[1].endswith("_SL") for cell in logic)
    slvt_share = 100 * slvt / len(logic)
    slvt_all = sum(cell[1].endswith("_SL") for cell in everything)
    slvt_share_all = 100 * slvt_all / len(everything)
    table.append(("slvt_cells_pct", f"{slvt_share:.2f}", f"<= {SLVT_SHARE_PCT:.0f}, spares out",
                  misses.check("slvt_cells_pct", slvt_share <= SLVT_SHARE_PCT and slvt_share_all <= SLVT_SHARE_PCT,
                               f"{slvt_share:.2f}% of {len(logic)} cells, limit {SLVT_SHARE_PCT:.0f}")))
    table.append(("slvt_cells_pct all", f"{slvt_share_all:.2f}", "spares in", "info"))
    table.append(("spare_cells", f"{len(spares)}", f"{spare_area:.1f} um2", "info"))
    core = l_core_area(sessions["SS"]["die"], sessions["SS"]["core"])
    placed = sum(cell[3] for cell in sessions["SS"]["cells"] if not FILL.match(cell[1]))
    table.append(("utilization_pct final", f"{100 * placed / core:.1f}", "none after the floorplan", "info"))
    # the outline is frozen, so a smaller netlist is reported at its own utilization, and only one that needs a
    # wider core at the starting utilization misses
    if args.floorplan:
        start, netlist, needed, width = starting_utilization(args.floorplan)
        table.append(("utilization_pct", f"{start:.1f}", f"the netlist fits {UTILIZATION_PCT:.0f}% of the outline",
                      misses.check("utilization_pct", needed - width <= COLUMN_STEP_UM / 2,
                                   f"{start:.1f}% at the floorplan, the netlist needs a core {needed:.3f} um wide "
                                   f"at {UTILIZATION_PCT:.0f}% against {width:.3f} um")))
        table.append(("utilization_pct netlist", f"{netlist:.1f}", "taps aside", "info"))

    # clock-path slew is measured only where the constraints limit it
    limited = [path for path in glob.glob("constraints/*.sdc")
               if re.search(r"set_max_transition\b[^\n]*-clock_path", open(path).read())]
    table.append(("clock_slew_ps", "-", "not limited by the SDC" if not limited else "set in " + ", ".join(limited),
                  "n/a" if not limited else misses.check(
                      "clock_slew_ps", False, "the SDC limits clock-path slew, which this script does not measure")))

    # summary
    report = [f"layout {layout}", f"parasitics {parasitics}",
              f"core flops {flops}, macro clock pins {macros}, L-shaped core {core:.0f} um2", ""]
    report += [f"{key:24} {figure:>9}  {limit:28} {verdict}" for key, figure, limit, verdict in table]
    report += [""] + [f"unmatched: {text}" for text in unmatched]
    (out / "measure.rpt").write_text("\n".join(report) + "\n")
    (out / "pending.txt").write_text("".join(f"{key}  {figure}\n" for key, figure in misses.rows))
    print("\n".join(report))
    if misses.rows:
        print("misses (rows for the pending list):")
        for key, figure in misses.rows:
            print(f"  {key}  {figure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
