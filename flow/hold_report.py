#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SHARE_LIMIT_PCT = 7.0
HOLD_BUFFER = re.compile(r"^hold\d+$")
LEFT_OUT = [("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL"))]

# stages in flow order: the logs of their repairs, and the layout that each leaves behind
STAGES = [
    ("placement", ["place/global.log", "place/place.log"], "place/placed.def"),
    ("clock tree", ["cts/cts.log"], "cts/cts.def"),
    ("global and detailed routing", ["route/global.log", "route/route.log"], "route/maglic_cce.def"),
    ("ECO", ["eco/eco.log"], None),
]


def fail(text):
    sys.exit(f"FAIL: {text}")


def read_instances(path):
    if not path.exists():
        fail(f"missing {path}")
    instances = []
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if len(words) != 4:
            fail(f"{path}:{number}: unread line")
        instances.append((words[0], words[1], words[2], float(words[3])))
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def hold_names_in_def(path):
    if not path.exists():
        fail(f"missing {path}")
    names = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match and HOLD_BUFFER.match(match.group(1)):
                    names.add(match.group(1))
    fail(f"{path} has no complete COMPONENTS section")


def logged(paths, inserted_pattern, resized_pattern):
    inserted = 0
    resized = 0
    for path in paths:
        if not path.exists():
            fail(f"missing {path}")
        text = path.read_text(errors="replace")
        inserted += sum(int(count) for count in inserted_pattern.findall(text))
        resized += sum(int(count) for count in resized_pattern.findall(text))
    return inserted, resized


def main():
    parser = argparse.ArgumentParser(description="hold-buffer count and area share, checked against the repair logs")
    parser.add_argument("--instances", required=True, help="instances of the final database, as handoff.tcl lists them")
    parser.add_argument("--build", required=True, help="the flow's build folder")
    parser.add_argument("--database", required=True, help="the final database, named in the report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inserted-pattern", required=True, help="log line of hold buffers inserted, count as group 1")
    parser.add_argument("--resized-pattern", required=True, help="log line of instances resized, count as group 1")
    parser.add_argument("--functional-eco", help="log of a functional ECO on the release's routed database, which is "
                                                 "then the final database")
    args = parser.parse_args()
    build = Path(args.build)
    stages = list(STAGES)
    if args.functional_eco:
        stages[-1] = ("ECO", ["eco/eco.log"], "eco/maglic_cce.def")
        stages.append(("functional ECO", [str(Path(args.functional_eco).resolve())], None))

    instances = read_instances(Path(args.instances))
    macros = [cell for cell in instances if cell[2] == "BLOCK"]
    left_out = {name: [cell for cell in instances if cell[2] != "BLOCK" and pattern.match(cell[1])]
                for name, pattern in LEFT_OUT}
    cells = [cell for cell in instances
             if cell[2] != "BLOCK" and not any(pattern.match(cell[1]) for _, pattern in LEFT_OUT)]
    # spare cells serve no function until an ECO takes them, so they leave the area that the share counts against
    left_out["spare"] = [cell for cell in cells if cell[0].startswith("spare_")]
    cells = [cell for cell in cells if not cell[0].startswith("spare_")]
    holds = [cell for cell in cells if HOLD_BUFFER.match(cell[0])]
    odd = [cell[0] for cell in cells if cell[0].startswith("hold") and not HOLD_BUFFER.match(cell[0])]
    not_buffers = [cell for cell in holds if not cell[1].startswith(("BUF", "HB"))]
    if not holds:
        fail("no instance carries the hold repair's names")
    if not_buffers:
        fail(f"{len(not_buffers)} instances with hold buffer names are no buffers, such as {not_buffers[0][:2]}")
    cell_area = sum(cell[3] for cell in cells)
    hold_area = sum(cell[3] for cell in holds)
    share = 100 * hold_area / cell_area

    # hold buffers stage by stage against the repair's own log lines
    rows = []
    earlier = set()
    final_names = {cell[0] for cell in holds}
    resized_total = 0
    for stage, logs, layout in stages:
        inserted, resized = logged([build / log for log in logs], re.compile(args.inserted_pattern),
                                   re.compile(args.resized_pattern))
        resized_total += resized
        present = final_names if layout is None else hold_names_in_def(build / layout)
        new = present - earlier
        gone = earlier - present
        rows.append((stage, ", ".join(logs), inserted, len(new), max(inserted - len(new), 0),
                     max(len(new) - inserted, 0), len(gone), len(present)))
        earlier = present
    if rows[-1][-1] != len(holds):
        fail(f"the stages end with {rows[-1][-1]} hold buffers against {len(holds)} in the final database")

    lines = [f"Hold buffers of {args.database}", ""]
    lines.append(f"Standard cells: {len(cells)} instances, {cell_area:.1f} um2, tie cells included.")
    lines.append("Left out of that area: "
                 + ", ".join(f"{name} {len(found)} cells {sum(cell[3] for cell in found):.1f} um2"
                             for name, found in left_out.items())
                 + f", and the {len(macros)} SRAM macros {sum(cell[3] for cell in macros):.1f} um2.")
    lines.append(f"Hold buffers: {len(holds)} instances, {hold_area:.1f} um2, {share:.2f}% of the standard-cell area, "
                 f"against under {SHARE_LIMIT_PCT:.0f}% ({SHARE_LIMIT_PCT / 100 * cell_area:.1f} um2): "
                 + ("met" if share < SHARE_LIMIT_PCT else "MISSED"))
    lines.append("")
    lines.append(f"{'master':24}{'count':>8}{'area um2':>11}")
    by_master = Counter(cell[1] for cell in holds)
    for master, count in by_master.most_common():
        area = sum(cell[3] for cell in holds if cell[1] == master)
        lines.append(f"{master:24}{count:8}{area:11.1f}")
    lines.append("")
    lines.append("A hold buffer is an instance named hold<number>, the name that the hold repair gives to each buffer")
    lines.append("that it inserts. Every such instance is a buffer. Cells that the hold repair resized in place keep")
    lines.append(f"their names and are not counted ({resized_total} resizes in the logs below).")
    if odd:
        lines.append(f"Other names that begin with hold, not counted: {', '.join(odd[:5])}")
    lines.append("")
    lines.append("Against the repair's log lines. New are the hold buffers that first appear in the stage's layout;")
    lines.append("removed within are those the stage logged but repair took out again before its layout was written,")
    lines.append("and unlogged are new ones beyond the count of the stage's log lines.")
    lines.append(f"{'stage':29}{'logged':>8}{'new':>8}{'removed within':>16}{'unlogged':>10}{'removed of earlier':>20}"
                 f"{'present':>9}")
    for stage, logs, inserted, new, within, unlogged, gone, present in rows:
        lines.append(f"{stage:29}{inserted:8}{new:8}{within:16}{unlogged:10}{gone:20}{present:9}")
    total_logged = sum(row[2] for row in rows)
    total_removed = sum(row[4] + row[6] for row in rows)
    total_unlogged = sum(row[5] for row in rows)
    lines.append(f"{'total':29}{total_logged:8}{'':8}{'':16}{total_unlogged:10}{'':20}{rows[-1][-1]:9}")
    lines.append(f"Logged {total_logged}, less {total_removed} removed by later repair, with {total_unlogged} unlogged, "
                 f"leaves {len(holds)} in the final database.")
    if total_unlogged:
        lines.append("The repair's log lines undercount the buffers that it leaves in the layout. The count above is")
        lines.append("taken from the layout, and the share from the final database.")
    lines.append("Logs read: " + "; ".join(f"{stage}: {logs}" for stage, logs, *rest in rows) + ".")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
