#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy as np

WORDS = 256
BIASES = np.array([1 / 32, 1 / 8, 1 / 4, 3 / 4, 7 / 8, 31 / 32])
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}


# liberty functions

def tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'()*&+|^]", expression)


def compile_function(expression):
    """A Liberty boolean function as a Python expression on numpy words."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"(~{primary()})"
        if item == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
            result = f"({inner})"
        elif item == "0":
            result = "ZERO"
        elif item == "1":
            result = "ONES"
        else:
            result = f"v[{item!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def both():
        result = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = either()
    if position != len(items):
        raise ValueError(f"unread function {expression}")
    return compile(body, expression, "eval")


def read_liberty(paths):
    """Cells with their output functions, and flops and latches with their state."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "state": None, "kind": "logic"}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = compile_function(function.group(1)) if function else None
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            latch = re.search(r"\blatch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            elif flop or latch:
                group = flop or latch
                key = "next_state" if flop else "data_in"
                state = re.search(key + r"\s*:\s*\"([^\"]*)\"", group.group(3)).group(1)
                cell["kind"] = "flop" if flop else "latch"
                cell["state"] = (group.group(1), group.group(2), compile_function(state))
            elif cell["outputs"] and any(function is None for function in cell["outputs"].values()):
                cell["kind"] = "macro"
            cells[name] = cell
    return cells


# netlists

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if head:
            if head.group(1) in ("input", "output"):
                for name in re.split(r"\s*,\s*", head.group(5).strip()):
                    name = name.strip()
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = head.group(1)
                    else:
                        ports[name] = head.group(1)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise SystemExit(f"{path}: unread statement {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", cell.group(3)):
            if net:
                pins[pin] = net[1:] if net.startswith("\\") else net
        name = cell.group(2)
        instances[name[1:] if name.startswith("\\") else name] = (cell.group(1), pins)
    return ports, instances


def register_key(name):
    return name.split("$", 1)[0]


class Design:
    """A netlist simulated on random words from every register, macro output and input port."""

    def __init__(self, path, cells, random_source, netlist=None):
        self.ports, self.instances = netlist if netlist else read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"{path}: no Liberty cell {master} for {name}")
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.random = random_source
        self.values = {}
        self.order = self.sort()
        self.simulate()

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def sort(self):
        """Combinational cells in an order in which every input is known."""
        logic = [name for name in self.instances if self.kind(name) == "logic"]
        pending = {}
        waiting = {}
        for name in logic:
            master, pins = self.instances[name]
            count = 0
            for pin in self.cells[master]["inputs"]:
                net = pins.get(pin)
                if net in self.driver and self.kind(self.driver[net][0]) == "logic":
                    count += 1
                    waiting.setdefault(net, []).append(name)
            pending[name] = count
        ready = sorted(name for name, count in pending.items() if count == 0)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.instances[name]
            for pin in self.cells[master]["outputs"]:
                for load in waiting.get(pins.get(pin), []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if len(order) != len(logic):
            raise SystemExit(f"combinational loop through {len(logic) - len(order)} cells")
        return order

    def source(self, key):
        return self.random(key)

    def simulate(self):
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zero = np.zeros(WORDS, dtype=np.uint64)
        self.ones, self.zero = ones, zero
        values = self.values
        for port, direction in self.ports.items():
            if direction == "input":
                held = HELD_INPUTS.get(port.split("[")[0])
                values[port] = self.source("port:" + port) if held is None else (ones if held else zero)
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell["kind"] in ("flop", "latch"):
                first, second, function = cell["state"]
                state = self.source("register:" + register_key(name))
                # the state variable holds Q or its complement, as the next-state function with D high shows
                probe = {pin: (ones if pin == "D" else zero) for pin in cell["inputs"]}
                inverted = not bool(eval(function, {"ZERO": zero, "ONES": ones, "v": probe})[0] & np.uint64(1))
                variables = {first: ~state if inverted else state, second: state if inverted else ~state}
                for pin, output in cell["outputs"].items():
                    if pin in pins:
                        values[pins[pin]] = eval(output, {"ZERO": zero, "ONES": ones, "v": variables})
            elif cell["kind"] in ("macro", "clock_gate"):
                for pin in cell["outputs"]:
                    if pin in pins:
                        values[pins[pin]] = self.source(f"output:{name}/{pin}")
        self.evaluate(self.order)

    def evaluate(self, order):
        values = self.values
        zero, ones = self.zero, self.ones
        for name in order:
            master, pins = self.instances[name]
            cell = self.cells[master]
            inputs = {pin: values.get(pins.get(pin), zero) for pin in cell["inputs"]}
            for pin, output in cell["outputs"].items():
                if pin in pins:
                    net = pins[pin]
                    values[net] = eval(output, {"ZERO": zero, "ONES": ones, "v": inputs})

    def endpoints(self, nets=None):
        """What each register, clock gate, macro input and output port is given, by name, for every endpoint or
        for those that read the given nets."""
        result = {}
        zero, ones = self.zero, self.ones
        if nets is None:
            names = self.instances
            ports = self.ports
        else:
            names = {name for net in nets for name, _ in self.loads.get(net, [])}
            ports = {net for net in nets if net in self.ports}
        for name in names:
            master, pins = self.instances[name]
            cell = self.cells[master]
            if cell["kind"] in ("flop", "latch"):
                first, second, function = cell["state"]
                inputs = {pin: self.values.get(pins.get(pin), zero) for pin in cell["inputs"]}
                for pin in cell["inputs"]:
                    if pin in ("SE",):
                        inputs[pin] = zero
                probe = {pin: (ones if pin == "D" else zero) for pin in cell["inputs"]}
                inverted = not bool(eval(function, {"ZERO": zero, "ONES": ones, "v": probe})[0] & np.uint64(1))
                state = eval(function, {"ZERO": zero, "ONES": ones, "v": inputs})
                result["register:" + register_key(name)] = ~state if inverted else state
            elif cell["kind"] in ("macro", "clock_gate"):
                for pin in cell["inputs"]:
                    if cell["kind"] == "clock_gate" and pin == "CLK":
                        continue
                    if pin in pins and not pin.lower().endswith("clk"):
                        result[f"input:{name}/{pin}"] = self.values.get(pins[pin], zero)
        for port in ports:
            direction = self.ports[port]
            if direction == "output" and not port.startswith("scan_out"):
                result["port:" + port] = self.values.get(port, zero)
        return result

    def cone(self, net, stop):
        """Combinational cells behind a net, up to nets that stop() accepts."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or stop(current) or current not in self.driver:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            if self.kind(name) != "logic":
                continue
            cells.append(name)
            master, pins = self.instances[name]
            for pin in self.cells[master]["inputs"]:
                if pins.get(pin) is not None:
                    stack.append(pins[pin])
        return cells


# release 1.1's netlist patch on the release 1.0 layout
# The patch is written at the terms that the RTL change reaches, on the layout's own nets, so that the release
# logic around them, which the layout's repair has sized and buffered, stays as it is. Synthesis leaves no net
# names inside the logic, so each term is found by its values: the release 1.0 term is computed here from the
# registers that both netlists name alike, and a layout net that carries it (or its complement) on every word
# takes the change. The patched layout netlist must then equal the synthesized patched netlist at every
# register, macro input and output port on fresh words, and the equivalence proof of the ECO layout against the
# patched RTL is the check that stands.
#
# host_ready of bank b, release 1.0 (the bank's arbitration):
#   sweep_done & ~stream_valid & ~(host_write & (nearly_full | retire_urgent))
# release 1.1 puts host_clean = host_write & clean, clean = advanced ? next_clean : stay_clean, in place of
# host_write. With S = sweep_done & ~stream_valid the new term is the old one OR'd with S & ~clean: where S holds
# and the line is dirty the new term is 1, and elsewhere the two agree. The hold-back term itself,
# host_write & (nearly_full | retire_urgent), is AND'ed with clean.
BANKS = 2


def bank_terms(state, bank):
    """The release 1.0 host_ready of a bank, its added term S & ~clean, and its hold-back term, on register
    words."""
    prefix = f"g_bank[{bank}].u_bank."
    stream_line = state("u_streamer.stream_line[0]")
    stream_here = state("u_streamer.stream_valid") & (stream_line if bank else ~stream_line)
    retire_line = state("u_commit.retire_line[0]")
    log_half = state("u_streamer.claimed[8]") | state("u_streamer.claimed[7]")
    retire_urgent = log_half & state("u_commit.retire_valid") & (retire_line if bank else ~retire_line)
    nearly_full = state(prefix + "occupancy_seven") | (state(prefix + "occupancy_six") & state(prefix + "m_allocates"))
    enabled = state(prefix + "sweep_done") & ~stream_here
    host_write = state("u_host_port.request_write[0]")
    hold_back = host_write & (nearly_full | retire_urgent)
    old = enabled & ~hold_back
    advanced = state(prefix + "advanced")
    clean = (advanced & state(prefix + "next_clean")) | (~advanced & state(prefix + "stay_clean"))
    return old, enabled & ~clean, hold_back


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--checks", type=int, default=8, help="sets of fresh words for the check")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)

    # a quarter of the words are even, and in the rest each source leans to 0 or 1 by its own bias, so that wide
    # conditions, which even words never meet, are met too
    def random_words(seed):
        cache = {}

        def source(key):
            if key not in cache:
                generator = np.random.default_rng(hash_key(key) + seed)
                words = generator.integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)
                biases = BIASES[generator.integers(0, len(BIASES), size=WORDS - WORDS // 4)]
                bits = generator.random((WORDS - WORDS // 4, 64)) < biases[:, None]
                words[WORDS // 4:] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).ravel()
                cache[key] = words
            return cache[key]
        return source

    random_source = random_words(arguments.seed)
    layout_netlist = read_netlist(arguments.layout)
    layout = Design(None, cells, random_source, netlist=layout_netlist)
    patched = Design(None, cells, random_source, netlist=patched_netlist(arguments.patched))
    log = []

    def state_of(source):
        def state(name):
            return source("register:" + name)
        return state

    old_endpoints = layout.endpoints()
    new_endpoints = patched.endpoints()
    if set(new_endpoints) - set(old_endpoints):
        raise SystemExit("endpoints of the patched netlist are not in the layout")
    changed = sorted(key for key in new_endpoints if not np.array_equal(old_endpoints[key], new_endpoints[key]))
    log.append(f"endpoints: {len(new_endpoints)} compared, {len(changed)} changed")
    if not changed:
        raise SystemExit("the patched netlist changes no endpoint")

    # the patch points: layout nets that carry, on every word, one of the release 1.0 terms that the change
    # reaches: a bank's hold-back term or host_ready, its grant (host_valid & host_ready, host_valid = bank_valid
    # and the line's bank bit) or write grant (the grant of a write), the host port's bank_ready (host_ready of the
    # addressed bank) or its pop (bank_valid & bank_ready), or the complement of one. Each such net takes the term's added part: a net whose cone holds no other patch
    # point is patched, and those behind it follow. A pairing by values alone is no proof: the check on fresh
    # words below and the equivalence proof of the ECO layout against the patched RTL stand behind it
    state = state_of(random_source)
    bank_valid = state("u_host_port.bank_valid")
    line = state("u_host_port.request_line[0][0]")
    terms = {}
    old_ready = []
    hold_backs = []
    for bank in range(BANKS):
        old, added_part, hold_back = bank_terms(state, bank)
        old_ready.append(old)
        hold_backs.append(hold_back)
        here = line if bank else ~line
        terms[f"host_ready[{bank}]"] = old
        terms[f"host_grant[{bank}]"] = bank_valid & here & old
        terms[f"write_grant[{bank}]"] = bank_valid & here & old & state("u_host_port.request_write[0]")
        terms[f"hold_back[{bank}]"] = hold_backs[bank]
    terms["bank_ready"] = (line & old_ready[1]) | (~line & old_ready[0])
    terms["request_pop"] = bank_valid & terms["bank_ready"]
    for name, value in terms.items():
        if not value.any() or not (~value).any():
            raise SystemExit(f"{name}: the words never vary it")
    by_value = {}
    for name, value in terms.items():
        by_value.setdefault(value.tobytes(), []).append((name, True))
        by_value.setdefault((~value).tobytes(), []).append((name, False))
    matches = {}
    for net, value in layout.values.items():
        if net in layout.driver and layout.kind(layout.driver[net][0]) == "logic":
            for name, positive in by_value.get(value.tobytes(), []):
                matches[net] = (name, positive)
    if not matches:
        raise SystemExit("no layout net carries host_ready or a term that it reaches")
    first = []
    for net, (name, positive) in sorted(matches.items()):
        behind = layout.cone(net, lambda current: False)
        behind_nets = {layout.instances[cell][1][pin] for cell in behind
                       for pin in cells[layout.instances[cell][0]]["outputs"] if pin in layout.instances[cell][1]}
        if not (behind_nets - {net}) & set(matches):
            first.append((net, name, positive))
    counts = {}
    for name, _ in matches.values():
        counts[name] = counts.get(name, 0) + 1
    log.append("terms on layout nets: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    print(log[-1], flush=True)
    for net, name, positive in first:
        log.append(f"patch point {net}: {name}{'' if positive else ' complement'}, driven by "
                   f"{layout.instances[layout.driver[net][0]][0]}")
        print(log[-1], flush=True)

    # register outputs as literals, with an inverter where the register gives only the other polarity
    registers = {register_key(name): name for name in layout.instances if layout.kind(name) in ("flop", "latch")}
    edits = []
    added = []
    literal_cache = {}
    count = {"cell": 0, "net": 0}

    def new_net():
        name = f"{arguments.prefix}_net_{count['net']}"
        count["net"] += 1
        edits.append(f"eco_net {name}")
        return name

    def new_cell(master, pins):
        name = f"{arguments.prefix}_cell_{count['cell']}"
        count["cell"] += 1
        edits.append(f"eco_cell {name} {master}")
        output = new_net()
        for pin, net in pins.items():
            edits.append(f"eco_connect {name} {pin} {{{net}}}")
        out_pin = next(iter(cells[master]["outputs"]))
        edits.append(f"eco_connect {name} {out_pin} {{{output}}}")
        added.append((name, master, pins, out_pin, output))
        return output

    def literal(register, positive):
        key = (register, positive)
        if key in literal_cache:
            return literal_cache[key]
        cell = registers.get(register)
        if cell is None:
            raise SystemExit(f"no register {register} in the layout")
        master, pins = layout.instances[cell]
        value = random_source("register:" + register)
        found = {}
        for pin in cells[master]["outputs"]:
            net = pins.get(pin)
            if net is None:
                continue
            if np.array_equal(layout.values[net], value):
                found[True] = net
            elif np.array_equal(layout.values[net], ~value):
                found[False] = net
        if positive in found:
            literal_cache[key] = found[positive]
        elif (not positive) in found:
            literal_cache[key] = new_cell("INVx1_ASAP7_75t_R", {"A": found[not positive]})
        else:
            raise SystemExit(f"register {register}: no output carries its state")
        return literal_cache[key]

    # the added parts, built once each from register outputs
    parts = {}

    def dirty_of(bank):
        """advanced ? ~next_clean : ~stay_clean: the line at the head of the host port is dirty."""
        key = ("dirty", bank)
        if key not in parts:
            prefix = f"g_bank[{bank}].u_bank."
            parts[key] = new_cell("AO22x1_ASAP7_75t_R", {"A1": literal(prefix + "advanced", True),
                                                         "A2": literal(prefix + "next_clean", False),
                                                         "B1": literal(prefix + "advanced", False),
                                                         "B2": literal(prefix + "stay_clean", False)})
        return parts[key]

    def added_part(bank):
        """S & dirty of a bank: sweep_done & ~stream_here & dirty."""
        key = ("bank", bank)
        if key not in parts:
            prefix = f"g_bank[{bank}].u_bank."
            not_here = new_cell("OR2x2_ASAP7_75t_R", {"A": literal("u_streamer.stream_valid", False),
                                                       "B": literal("u_streamer.stream_line[0]", bank == 0)})
            parts[key] = new_cell("AND3x1_ASAP7_75t_R", {"A": literal(prefix + "sweep_done", True), "B": not_here,
                                                          "C": dirty_of(bank)})
        return parts[key]

    def part_of(name):
        """How a term changes: ("or", net) where the new term is the old one OR'd with the net, ("and", net)
        where it is the old one AND'ed with it."""
        if name not in parts:
            bank = int(name[-2]) if name.endswith("]") else None
            if name.startswith("host_ready"):
                parts[name] = ("or", added_part(bank))
            elif name.startswith("host_grant"):
                parts[name] = ("or", new_cell("AND3x1_ASAP7_75t_R", {
                    "A": literal("u_host_port.bank_valid", True),
                    "B": literal("u_host_port.request_line[0][0]", bank == 1), "C": added_part(bank)}))
            elif name.startswith("write_grant"):
                parts[name] = ("or", new_cell("AND4x1_ASAP7_75t_R", {
                    "A": literal("u_host_port.bank_valid", True),
                    "B": literal("u_host_port.request_line[0][0]", bank == 1),
                    "C": literal("u_host_port.request_write[0]", True), "D": added_part(bank)}))
            elif name.startswith("hold_back"):
                # host_write & (nearly_full | retire_urgent) becomes host_clean & (...): AND'ed with clean
                parts[name] = ("and", new_cell("INVx1_ASAP7_75t_R", {"A": dirty_of(bank)}))
            elif name == "bank_ready":
                parts[name] = ("or", new_cell("AO22x1_ASAP7_75t_R", {
                    "A1": literal("u_host_port.request_line[0][0]", True), "A2": added_part(1),
                    "B1": literal("u_host_port.request_line[0][0]", False), "B2": added_part(0)}))
            elif name == "request_pop":
                parts[name] = ("or", new_cell("AND2x2_ASAP7_75t_R", {
                    "A": literal("u_host_port.bank_valid", True), "B": part_of("bank_ready")[1]}))
        return parts[name]

    def inverse(net):
        if ("not", net) not in parts:
            parts[("not", net)] = new_cell("INVx1_ASAP7_75t_R", {"A": net})
        return parts[("not", net)]

    point_loads = []
    for net, name, positive in first:
        kind, part = part_of(name)
        # a complement takes the dual gate: ~(a | b) = ~a & ~b, ~(a & b) = ~a | ~b
        if (kind == "or") == positive:
            gate, other = "OR2x2_ASAP7_75t_SL", (part if positive else inverse(part))
        else:
            gate, other = "AND2x2_ASAP7_75t_SL", (part if positive else inverse(part))
        patched_net = new_cell(gate, {"A": net, "B": other})
        point_loads.append((net, patched_net))

    # every load of a patch point moves to the patched net; the patch's own gate keeps the old one
    own = {name for name, *_ in added}
    for net, patched_net in point_loads:
        loads = [(name, pin) for name, pin in layout.loads.get(net, []) if name not in own]
        if net in layout.ports:
            raise SystemExit(f"patch point {net} is a port")
        for name, pin in loads:
            edits.append(f"eco_disconnect {{{name}}} {pin}")
            edits.append(f"eco_connect {{{name}}} {pin} {{{patched_net}}}")
        log.append(f"patch point {net}: {len(loads)} loads moved to {patched_net}")

    # the patch applied to the layout's netlist, against the patched netlist on fresh words
    ports, instances = read_netlist(arguments.layout)
    for edit in edits:
        words = edit.replace("{", "").replace("}", "").split()
        if words[0] == "eco_cell":
            instances[words[1]] = (words[2], {})
        elif words[0] == "eco_connect":
            instances[words[1]][1][words[2]] = words[3]
        elif words[0] == "eco_disconnect":
            del instances[words[1]][1][words[2]]
    wrong_total = 0
    for attempt in range(arguments.checks):
        check_source = random_words(arguments.seed + 7919 * (attempt + 1))
        checked = Design(None, cells, check_source, netlist=(ports, instances)).endpoints()
        reference = Design(None, cells, check_source, netlist=patched_netlist(arguments.patched)).endpoints()
        wrong = sorted(key for key in reference if not np.array_equal(checked[key], reference[key]))
        log.append(f"check on fresh words, set {attempt + 1}: {len(reference)} endpoints, {len(wrong)} differ"
                   + (f", first {wrong[:3]}" if wrong else ""))
        print(log[-1], flush=True)
        wrong_total += len(wrong)
    if wrong_total:
        Path(arguments.report).write_text("\n".join(log) + "\n")
        raise SystemExit("the patched layout netlist differs from the patched netlist on fresh words")

    Path(arguments.tcl).write_text("\n".join(edits) + "\n")
    log.append(f"cells added: {len(added)}")
    log.append("cells removed: 0")
    log += [f"added: {name} {master} " + " ".join(f"{pin}={net}" for pin, net in pins.items()) + f" -> {output}"
            for name, master, pins, _, output in added]
    Path(arguments.report).write_text("\n".join(log) + "\n")
    print("\n".join(line for line in log if not line.startswith("added:")))


_patched_cache = {}


def patched_netlist(path):
    if path not in _patched_cache:
        _patched_cache[path] = read_netlist(path)
    return _patched_cache[path]


def hash_key(key):
    value = 1469598103934665603
    for byte in key.encode():
        value = ((value ^ byte) * 1099511628211) % (1 << 63)
    return value


if __name__ == "__main__":
    sys.exit(main())
