#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
TOLERANCE_PS = 15.0
INSERTION_PS = 380.0
SKEW_PS = 60.0


def fail(text):
    sys.exit(f"FAIL: {text}")


def read_arrivals(path):
    if not path.exists():
        fail(f"missing {path}")
    data = {"flops": {}, "macros": {}, "registers": {}, "unannotated": [], "unannotated_ports": [], "annotation": {}}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        if kind == "flop":
            data["flops"][words[1]] = (float(words[2]) + float(words[3])) / 2
        elif kind == "macro":
            data["macros"][words[1].replace("\\", "")] = (float(words[2]) + float(words[3])) / 2
        elif kind == "register":
            data["registers"].setdefault(words[1], {})[words[2]] = (float(words[3]) + float(words[4])) / 2
        elif kind == "annotation":
            data["annotation"][words[1]] = int(words[2])
        elif kind == "unannotated":
            data["unannotated"].append((words[2], int(words[3])))
        elif kind == "unannotated_port":
            data["unannotated_ports"].append((words[2], words[3] == "1"))
        elif kind in ("corner", "parasitics"):
            data[kind] = words[1]
        elif kind == "end":
            data["end"] = (int(words[1]), int(words[2]))
        elif kind in ("missing", "unresolved"):
            fail(f"{path}:{number}: {kind} {words[1]}")
        else:
            fail(f"{path}:{number}: unread line {line.strip()[:80]}")
    if "end" not in data:
        fail(f"{path} ends early, the session did not finish")
    if data["end"] != (len(data["flops"]), len(data["macros"])):
        fail(f"{path}: the counts at the end do not match the lines")
    if set(data["annotation"]) != {"unannotated", "partially unannotated"}:
        fail(f"{path}: no parasitic annotation summary")
    if data["annotation"]["partially unannotated"]:
        fail(f"{path}: {data['annotation']['partially unannotated']} drivers partly without parasitics")
    loaded = [name for name, loads in data["unannotated"] if loads]
    clocks = [name for name, clock in data["unannotated_ports"] if clock]
    if clocks:
        fail(f"{path}: clock ports without parasitics: {' '.join(clocks)}")
    if loaded or len(data["unannotated"]) + len(data["unannotated_ports"]) != data["annotation"]["unannotated"]:
        fail(f"{path}: drivers with loads but no parasitics: {' '.join(loaded[:5])}")
    return data


def main():
    parser = argparse.ArgumentParser(description="planned and achieved macro clock offsets at SS, TT and FF")
    parser.add_argument("--arrivals", required=True, help="folder with arrivals_CORNER.tsv of SS, TT and FF")
    parser.add_argument("--schedule", default="flow/skew_schedule.csv")
    parser.add_argument("--database", required=True, help="the routed database the arrivals came from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.schedule)))
    if not rows or set(rows[0]) != {"group", "pins", "planned_ps", "reason"}:
        fail(f"{args.schedule} needs the columns group,pins,planned_ps,reason")
    sessions = {corner: read_arrivals(Path(args.arrivals) / f"arrivals_{corner}.tsv") for corner in CORNERS}
    for corner in CORNERS:
        if sessions[corner]["corner"] != corner:
            fail(f"arrivals_{corner}.tsv holds corner {sessions[corner]['corner']}")
        if set(sessions[corner]["macros"]) != set(sessions["SS"]["macros"]):
            fail(f"the {corner} session found other macro clock pins than the SS session")
        if set(sessions[corner]["flops"]) != set(sessions["SS"]["flops"]):
            fail(f"the {corner} session found other core flops than the SS session")
    spef = {corner: sessions[corner]["parasitics"] for corner in CORNERS}
    own = [corner for corner in CORNERS if spef[corner].endswith("eco/final.spef")]
    if own and len(own) != len(CORNERS):
        fail(f"the corners read parasitics of different extractions: {spef}")

    # core flops
    lines = [f"Skew schedule of {args.database}", ""]
    if own:
        lines.append(f"Parasitics: {spef['SS']}, extracted from the final database by the ECO stage with the kit's one")
        lines.append("set of extraction rules, and read at every corner. No sign-off run had left its own extraction.")
    else:
        lines.append("Parasitics: the sign-off's own extraction of each corner, "
                     + ", ".join(spef[corner] for corner in CORNERS) + ".")
    lines.append("Every routed net with a load is annotated;")
    lines.append(f"{len(sessions['SS']['unannotated'])} drivers without a load have no parasitics, nor have "
                 f"{len(sessions['SS']['unannotated_ports'])} data input ports,")
    lines.append("which no clock arrival passes.")
    lines.append("Corners: the cells' SS, TT and FF views, one corner a session. The SRAM macros have one typical")
    lines.append("view, which every corner takes, so the macro figures are estimates.")
    lines.append("Arrivals are midway between early and late with the constraints' 5% OCV, counted from the core_clk")
    lines.append("port with its BUFx4 driving cell, in ps.")
    lines.append("")
    flops = {corner: sorted(sessions[corner]["flops"].values()) for corner in CORNERS}
    mean = {corner: sum(values) / len(values) for corner, values in flops.items()}
    lines.append(f"Core flops outside the offset groups: {len(flops['SS'])}")
    lines.append(f"{'corner':8}{'mean':>9}{'earliest':>10}{'latest':>9}{'skew':>8}")
    for corner in CORNERS:
        values = flops[corner]
        lines.append(f"{corner:8}{mean[corner]:9.1f}{values[0]:10.1f}{values[-1]:9.1f}{values[-1] - values[0]:8.1f}")
    insertion = flops["SS"][-1]
    skews = {corner: flops[corner][-1] - flops[corner][0] for corner in CORNERS}
    lines.append(f"Insertion delay at SS {insertion:.1f} ps against at most {INSERTION_PS:.0f}: "
                 + ("met" if insertion <= INSERTION_PS else "MISSED"))
    lines.append(f"Skew {max(skews.values()):.1f} ps at most against {SKEW_PS:.0f}: "
                 + ("met" if max(skews.values()) <= SKEW_PS else "MISSED"))
    lines.append("")

    # the other clocks, from their pins
    lines.append("Flops of the other clocks, arrival from the clock pin")
    lines.append(f"{'clock':13}{'corner':8}{'flops':>7}{'mean':>9}{'earliest':>10}{'latest':>9}")
    for clock in ("link_tx_clk", "link_rx_clk", "ring_clk"):
        for corner in CORNERS:
            values = sorted(sessions[corner]["registers"].get(clock, {}).values())
            if not values:
                fail(f"the {corner} session found no flop of {clock}")
            lines.append(f"{clock:13}{corner:8}{len(values):7}{sum(values) / len(values):9.1f}{values[0]:10.1f}"
                         f"{values[-1]:9.1f}")
    lines.append("")

    # macro clock pins
    lines.append("Macro clock pins, achieved arrival against the mean core flop arrival of the same corner")
    lines.append(f"{'pin':48} {'group':7}{'plan':>6}{'SS':>8}{'TT':>8}{'FF':>8}{'error at SS':>13}")
    outside = []
    worst = 0.0
    used = []
    for pin in sorted(sessions["SS"]["macros"]):
        instance = pin.rsplit("/", 1)[0]
        matches = [row for row in rows if fnmatch.fnmatchcase(instance, row["pins"])]
        if len(matches) != 1:
            fail(f"{pin} matches {len(matches)} rows of {args.schedule}")
        row = matches[0]
        if row not in used:
            used.append(row)
        planned = float(row["planned_ps"])
        achieved = {corner: sessions[corner]["macros"][pin] - mean[corner] for corner in CORNERS}
        error = achieved["SS"] - planned
        worst = max(worst, abs(error))
        mark = ""
        if abs(error) > TOLERANCE_PS:
            mark = "  OUTSIDE"
            outside.append(pin)
        lines.append(f"{pin:48} {row['group']:7}{planned:6.0f}"
                     + "".join(f"{achieved[corner]:8.1f}" for corner in CORNERS) + f"{error:+13.1f}{mark}")
    lines.append(f"{len(sessions['SS']['macros'])} pins, largest error at SS {worst:.1f} ps, "
                 f"{len(outside)} outside {TOLERANCE_PS:.0f} ps")
    lines.append("")

    # reasons
    lines.append("Reasons")
    for row in rows:
        count = sum(fnmatch.fnmatchcase(pin.rsplit("/", 1)[0], row["pins"]) for pin in sessions["SS"]["macros"])
        if not count:
            fail(f"the row {row['pins']} of {args.schedule} matches no macro")
        lines.append(f"{row['group']:7} {row['planned_ps']:>4} ps  {row['pins']} ({count} pins): {row['reason']}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("Core flops"))
    print("\n".join(lines[start:start + 7]))
    print(f"{len(sessions['SS']['macros'])} macro clock pins, largest error at SS {worst:.1f} ps, "
          f"{len(outside)} outside {TOLERANCE_PS:.0f} ps; see {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
