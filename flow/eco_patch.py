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


def polarity(cell):
    """True where the state variable holds the complement of the value clocked in."""
    first, second, function = cell["state"]
    zero = np.zeros(1, dtype=np.uint64)
    ones = ~zero
    probe = {pin: (ones if pin == "D" else zero) for pin in cell["inputs"]}
    return not bool(eval(function, {"ZERO": zero, "ONES": ones, "v": probe})[0] & np.uint64(1))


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

    def endpoint_nets(self, key):
        """Nets read by an endpoint."""
        kind, name = key.split(":", 1)
        if kind == "port":
            return [name]
        if kind == "input":
            instance, pin = name.rsplit("/", 1)
            return [self.instances[instance][1].get(pin)]
        if not hasattr(self, "registers"):
            self.registers = {register_key(instance): pins for instance, (master, pins) in self.instances.items()
                              if self.kind(instance) in ("flop", "latch")}
        pins = self.registers.get(name, {})
        return [pins["D"]] if "D" in pins else []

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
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

    layout = Design(arguments.layout, cells, random_source)
    patched = Design(arguments.patched, cells, random_source)

    old_endpoints = layout.endpoints()
    new_endpoints = patched.endpoints()
    only_old = sorted(set(old_endpoints) - set(new_endpoints))
    only_new = sorted(set(new_endpoints) - set(old_endpoints))
    if only_new:
        raise SystemExit(f"{len(only_new)} endpoints of the patched netlist are not in the layout, "
                         f"first {only_new[:5]}")
    changed = sorted(key for key in new_endpoints if not np.array_equal(old_endpoints[key], new_endpoints[key]))
    log = [f"endpoints: {len(new_endpoints)} compared, {len(changed)} changed, {len(only_old)} only in the layout"]
    log += [f"changed endpoint: {key}" for key in changed]
    if not changed:
        raise SystemExit("the patched netlist changes no endpoint")

    # the patch takes as inputs only what both netlists name alike: registers, macro outputs and input ports
    # (behind the layout's input buffer), so that no net is paired by its simulated values alone
    layout_registers = {register_key(name): name for name in layout.instances if layout.kind(name) in ("flop", "latch")}

    def representative(net):
        if net in patched.ports and patched.ports[net] == "input":
            for name, pin in layout.loads.get(net, []):
                master, pins = layout.instances[name]
                if re.match(r"(BUF|HB)", master) and "Y" in pins:
                    return pins["Y"]
            return None
        if net not in patched.driver:
            return None
        name, pin = patched.driver[net]
        kind = patched.kind(name)
        if kind in ("flop", "latch"):
            old = layout_registers.get(register_key(name))
            if old is None or polarity(cells[layout.instances[old][0]]) != polarity(cells[patched.instances[name][0]]):
                return None
            return layout.instances[old][1].get(pin)
        if kind in ("macro", "clock_gate") and name in layout.instances:
            return layout.instances[name][1].get(pin)
        return None

    # endpoints whose change is rare can look unchanged on the words above, so those that the check on fresh
    # words finds are added and the patch is made again
    # every bit of a register vector goes with the bits that changed, since the bits share their logic
    def vector(key):
        return re.sub(r"\[\d+\]", "[]", key)

    by_vector = {}
    for key in new_endpoints:
        if key.startswith("register:"):
            by_vector.setdefault(vector(key), []).append(key)
    more = {key for changed_key in changed for key in by_vector.get(vector(changed_key), [])}
    for attempt in range(6):
        # the changed registers' input cones are copied from the patched netlist back to the registers, macros
        # and input ports, and each register's D pin is moved to its copy
        patched_registers = {register_key(name): name for name in patched.instances
                             if patched.kind(name) in ("flop", "latch")}
        targets = []
        for key in sorted(set(changed) | more):
            kind, name = key.split(":", 1)
            if kind != "register":
                raise SystemExit(f"changed endpoint {key} is no register, which this patch does not move")
            old_cell, new_cell = layout_registers[name], patched_registers[name]
            old_master, new_master = layout.instances[old_cell][0], patched.instances[new_cell][0]
            if polarity(cells[old_master]) != polarity(cells[new_master]):
                raise SystemExit(f"register {name} stores opposite values in the two netlists")
            targets.append((old_cell, patched.instances[new_cell][1]["D"]))

        copied = []
        seen = set()
        for _, net in targets:
            for name in patched.cone(net, lambda current: representative(current) is not None):
                if name not in seen:
                    seen.add(name)
                    copied.append(name)
        copied = [name for name in patched.order if name in seen]
        log.append(f"cone copy: {len(copied)} cells for {len(targets)} register inputs")
        print(log[-1], flush=True)

        edits = []
        created = {}
        net_names = {}
        for index, name in enumerate(copied):
            master, pins = patched.instances[name]
            created[name] = f"{arguments.prefix}_cell_{index}"
            edits.append(f"eco_cell {created[name]} {master}")
            for pin in cells[master]["outputs"]:
                if pin in pins:
                    net_names[pins[pin]] = f"{arguments.prefix}_net_{len(net_names)}"
                    edits.append(f"eco_net {net_names[pins[pin]]}")
        for name in copied:
            master, pins = patched.instances[name]
            for pin, net in sorted(pins.items()):
                joined = net_names.get(net) or representative(net)
                if joined is None:
                    raise SystemExit(f"no layout net for input {pin} of {name}")
                edits.append(f"eco_connect {created[name]} {pin} {{{joined}}}")
        old_inputs = []
        for cell, net in targets:
            joined = net_names.get(net) or representative(net)
            if joined is None:
                raise SystemExit(f"no net for the input of {cell}")
            old_inputs.append(layout.instances[cell][1]["D"])
            edits.append(f"eco_disconnect {{{cell}}} D")
            edits.append(f"eco_connect {{{cell}}} D {{{joined}}}")

        # old cells that drive nothing any more
        removed = []
        loads = {net: list(users) for net, users in layout.loads.items()}
        for cell, _ in targets:
            old = layout.instances[cell][1]["D"]
            loads[old] = [user for user in loads.get(old, []) if user[0] != cell]
        for name in copied:
            master, pins = patched.instances[name]
            for pin, net in pins.items():
                if pin not in cells[master]["outputs"] and net not in net_names:
                    loads.setdefault(representative(net), []).append((created[name], pin))
        for cell, net in targets:
            if net not in net_names:
                loads.setdefault(representative(net), []).append((cell, "D"))
        queue = [layout.driver[net][0] for net in old_inputs if net in layout.driver]
        while queue:
            name = queue.pop()
            if name in removed or layout.kind(name) != "logic":
                continue
            master, pins = layout.instances[name]
            outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
            if any(loads.get(net) or net in layout.ports for net in outputs):
                continue
            removed.append(name)
            for pin in cells[master]["inputs"]:
                net = pins.get(pin)
                if net is None:
                    continue
                loads[net] = [user for user in loads.get(net, []) if user[0] != name]
                if not loads[net] and net not in layout.ports and net in layout.driver:
                    queue.append(layout.driver[net][0])
        for name in removed:
            edits.append(f"eco_remove {{{name}}}")
        extra = []

        # the patch applied to the layout's netlist, against the patched netlist on words never used above
        ports, instances = read_netlist(arguments.layout)
        for edit in edits:
            words = edit.replace("{", "").replace("}", "").split()
            if words[0] == "eco_cell":
                instances[words[1]] = (words[2], {})
            elif words[0] == "eco_connect":
                instances[words[1]][1][words[2]] = words[3]
            elif words[0] == "eco_disconnect":
                del instances[words[1]][1][words[2]]
            elif words[0] == "eco_remove":
                del instances[words[1]]
        check_source = random_words(arguments.seed + 7919 * (attempt + 1))
        checked_design = Design(None, cells, check_source, netlist=(ports, instances))
        reference_design = Design(arguments.patched, cells, check_source)
        checked = checked_design.endpoints()
        reference = reference_design.endpoints()
        wrong = sorted(key for key in reference if not np.array_equal(checked[key], reference[key]))
        log.append(f"check on fresh words, attempt {attempt + 1}: {len(reference)} endpoints, {len(wrong)} differ")
        print(log[-1], flush=True)
        if not wrong:
            break
        # the first copied net that differs, traced from the first endpoint that does
        key = wrong[0]
        new_net = patched.endpoint_nets(key)[0]
        trail = []
        while True:
            old_net = net_names.get(new_net) or representative(new_net)
            same = old_net is not None and np.array_equal(checked_design.values.get(old_net),
                                                          reference_design.values[new_net])
            trail.append(f"{new_net}->{old_net}:{'same' if same else 'differs'}")
            if same or new_net not in net_names or new_net not in patched.driver:
                break
            name, _ = patched.driver[new_net]
            master, pins = patched.instances[name]
            inputs = [pins[pin] for pin in cells[master]["inputs"] if pin in pins]
            differing = [net for net in inputs
                         if not np.array_equal(checked_design.values.get(net_names.get(net) or representative(net)),
                                               reference_design.values[net])]
            if not differing:
                trail.append(f"inputs of {name} {master} agree")
                break
            new_net = differing[0]
        log.append(f"trace of {key}: " + ", ".join(trail))
        print(log[-1], flush=True)
        more |= {key for wrong_key in wrong for key in by_vector.get(vector(wrong_key), [wrong_key])}

    else:
        Path(arguments.report).write_text("\n".join(log) + "\n")
        raise SystemExit(f"the patched layout still differs from the patched netlist on fresh words at "
                         f"{len(wrong)} endpoints, first {wrong[:5]}")

    Path(arguments.tcl).write_text("\n".join(edits) + "\n")
    log.append(f"cells added: {len(copied) + len(extra)}")
    log.append(f"cells removed: {len(removed)}")
    log += [f"added: {created[name]} {patched.instances[name][0]}" for name in copied]
    log += [f"added: {name} {master}" for name, master in extra]
    log += [f"removed: {name} {layout.instances[name][0]}" for name in removed]
    Path(arguments.report).write_text("\n".join(log) + "\n")
    print("\n".join(line for line in log if not line.startswith(("added:", "removed:", "changed endpoint:"))))


def hash_key(key):
    value = 1469598103934665603
    for byte in key.encode():
        value = ((value ^ byte) * 1099511628211) % (1 << 63)
    return value


if __name__ == "__main__":
    sys.exit(main())
