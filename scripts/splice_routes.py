#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CUT = re.compile(r"^VIA(\d)(\d)")


# a DEF kept as lines, with the entries of its NETS section and the definitions of its VIAS
class Design:

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.nets_start = self.nets_end = self.vias_start = self.vias_end = None
        for index, line in enumerate(self.lines):
            if line.startswith("NETS "):
                self.nets_start = index
            elif line == "END NETS":
                self.nets_end = index
            elif line.startswith("VIAS "):
                self.vias_start = index
            elif line == "END VIAS":
                self.vias_end = index
        if self.nets_start is None or self.nets_end is None:
            sys.exit(f"{path}: no NETS section")
        self.nets = {}
        self.order = []
        entry = []
        for line in self.lines[self.nets_start + 1:self.nets_end]:
            entry.append(line)
            if line.endswith(";"):
                name = entry[0].split()[1]
                self.nets[name] = split_entry(entry)
                self.order.append(name)
                entry = []
        if entry:
            sys.exit(f"{path}: unterminated net entry {entry[0]}")
        self.vias = {}
        if self.vias_start is not None:
            for line in self.lines[self.vias_start + 1:self.vias_end]:
                if line.lstrip().startswith("- "):
                    self.vias[line.split()[1]] = line

    def outside_nets(self):
        skip = set(range(self.nets_start, self.nets_end + 1))
        if self.vias_start is not None:
            skip |= set(range(self.vias_start, self.vias_end + 1))
        return [line for index, line in enumerate(self.lines) if index not in skip]


# connection lines, wiring lines, and the closing ';' with the spaces before it
def split_entry(lines):
    lines = list(lines)
    tail = re.search(r"\s*;$", lines[-1]).group(0)
    lines[-1] = lines[-1][:-len(tail)]
    header, wiring = [], []
    for line in lines:
        if wiring or line.lstrip().startswith(WIRING):
            wiring.append(line)
        else:
            header.append(line)
    return header, wiring, tail


def connections(header):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(header)))


def join_entry(header, wiring, tail=" ;"):
    lines = header + wiring
    return lines[:-1] + [lines[-1] + tail]


def read_names(path):
    names = []
    for line in open(path):
        name = line.strip()
        if name and not name.startswith("#"):
            names.append(name)
    return names


# the DEF spelling of a net name, which escapes bus brackets
def def_name(design, name):
    if name in design.nets:
        return name
    escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
    if escaped in design.nets:
        return escaped
    sys.exit(f"net {name} is not in {design.path}")


# wire length in um per layer, vias per cut layer and the via names of one net
def measure(wiring):
    lengths = defaultdict(float)
    vias = defaultdict(int)
    names = set()
    text = " ".join(line.strip() for line in wiring)
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text):
        tokens = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|VIRTUAL|\S+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        virtual = False
        for token in tokens[1:]:
            if token.startswith("RECT") or token in ("TAPER", "STYLE", "TAPERRULE", "MASK"):
                continue
            if token == "VIRTUAL":
                virtual = True
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                if last and not virtual:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / 1000.0
                last = (x, y)
                virtual = False
            elif not re.fullmatch(r"[-\d]+", token):
                names.add(token)
                cut = CUT.match(token)
                vias[f"V{cut.group(1)}" if cut else token] += 1
                if cut:
                    lower, upper = f"M{cut.group(1)}", f"M{cut.group(2)}"
                    layer = upper if layer == lower else lower
    return lengths, vias, names


def splice(args):
    patched = Design(args.input)
    routed = Design(args.routed)
    names = [def_name(patched, name) for name in read_names(args.nets)]

    # new wiring of the listed nets
    replaced = {}
    for name in names:
        if name not in routed.nets:
            sys.exit(f"net {name} is missing from the router's output {args.routed}")
        header, wiring, tail = routed.nets[name]
        if connections(header) != connections(patched.nets[name][0]):
            sys.exit(f"net {name} has other connections in the router's output than in {args.input}")
        if not wiring and len(connections(header)) > 1:
            sys.exit(f"net {name} has no wiring in the router's output")
        replaced[name] = join_entry(patched.nets[name][0], wiring, tail)

    # vias that the router defined and the input lacks
    used = set()
    for name in names:
        used |= measure(routed.nets[name][1])[2]
    added = [routed.vias[via] for via in sorted(used) if via in routed.vias and via not in patched.vias]

    output = []
    for index, line in enumerate(patched.lines):
        if index == patched.vias_start and added:
            count = int(line.split()[1]) + len(added)
            output.append(f"VIAS {count} ;")
            continue
        if index == patched.vias_end and added:
            output.extend(added)
        if patched.nets_start < index < patched.nets_end:
            continue
        output.append(line)
        if index == patched.nets_start:
            for name in patched.order:
                if name in replaced:
                    output.extend(replaced[name])
                else:
                    output.extend(join_entry(*patched.nets[name]))
    with open(args.out, "w") as file:
        file.write("\n".join(output))
    return names


# the input and the output as read back from disk, net by net, without the router's own account
def compare(args):
    before = Design(args.input)
    after = Design(args.out)
    problems = []
    if before.outside_nets() != after.outside_nets():
        problems.append("lines outside the NETS and VIAS sections differ")
    for via, line in before.vias.items():
        if after.vias.get(via) != line:
            problems.append(f"via {via} changed")
    if before.order != after.order:
        problems.append("the nets are not the same or not in the same order")
    changed = []
    for name in before.order:
        if name not in after.nets:
            continue
        if connections(before.nets[name][0]) != connections(after.nets[name][0]):
            problems.append(f"net {name} changed its connections")
        if before.nets[name][1] != after.nets[name][1]:
            changed.append(name)
    return changed, problems


def main():
    parser = argparse.ArgumentParser(description="Puts the router's wiring of the listed nets into a DEF")
    parser.add_argument("--input", required=True, help="DEF with the new connectivity")
    parser.add_argument("--routed", required=True, help="DEF written by the routing session")
    parser.add_argument("--nets", required=True, help="nets to take from the routing session, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--violations", required=True, help="file with the router's violation counts")
    args = parser.parse_args()

    names = splice(args)
    changed, problems = compare(args)
    after = Design(args.out)

    report = []
    report.append(f"nets routed: {len(names)}")
    layers = sorted({layer for name in names for layer in measure(after.nets[name][1])[0]})
    cuts = sorted({cut for name in names for cut in measure(after.nets[name][1])[1]})
    report.append(f"{'net':<40} {'total um':>9} " + " ".join(f"{layer:>7}" for layer in layers) + "  " +
                  " ".join(f"{cut:>4}" for cut in cuts))
    totals = defaultdict(float)
    via_totals = defaultdict(int)
    for name in names:
        lengths, vias, _ = measure(after.nets[name][1])
        for layer, length in lengths.items():
            totals[layer] += length
        for cut, count in vias.items():
            via_totals[cut] += count
        report.append(f"{name:<40} {sum(lengths.values()):9.2f} " +
                      " ".join(f"{lengths.get(layer, 0.0):7.2f}" for layer in layers) + "  " +
                      " ".join(f"{vias.get(cut, 0):4d}" for cut in cuts))
    report.append(f"{'all':<40} {sum(totals.values()):9.2f} " +
                  " ".join(f"{totals.get(layer, 0.0):7.2f}" for layer in layers) + "  " +
                  " ".join(f"{via_totals.get(cut, 0):4d}" for cut in cuts))

    with open(args.violations) as file:
        counts = dict(line.split(None, 1) for line in file.read().splitlines() if line.strip())
    for key, value in counts.items():
        report.append(f"violations, {key.replace('_', ' ')}: {value}")
    bad_counts = [key for key, value in counts.items() if int(value) != 0]

    report.append(f"nets with other wiring than in the input: {len(changed)} of {len(after.order)}")
    unexpected = sorted(set(changed) - set(names))
    unchanged = sorted(name for name in set(names) - set(changed) if after.nets[name][1])
    if unexpected:
        problems.append(f"{len(unexpected)} nets off the list changed their wiring, first {unexpected[:5]}")
    if unchanged:
        problems.append(f"{len(unchanged)} listed nets kept their wiring: {unchanged[:5]}")
    if bad_counts:
        problems.append("violations left: " + ", ".join(f"{key} {counts[key]}" for key in bad_counts))
    for problem in problems:
        report.append(f"FAIL {problem}")
    report.append("eco route: " + ("FAIL" if problems else "pass"))
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
