#!/usr/bin/env python3
"""Registers of pcc whose next state differs between two netlists, and the new logic for them."""
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco cones: FAIL, {message}")
    sys.exit(1)


# Liberty: sequential cells, clock pins and output functions
def read_liberty(paths):
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_re = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]:]+)"?\s*\)')
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"sequential": False, "clocks": set(),
                                                             "functions": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                text = line.strip()
                if re.match(r'(ff|latch|statetable)\s*\(', text) or text.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
                elif pin and re.match(r'clock\s*:\s*"?true"?', text):
                    cell["clocks"].add(pin)
                elif pin and text.startswith("function"):
                    cell["functions"][pin] = re.sub(r'[\s()"]', "", text.split(":", 1)[1].rstrip(";"))
    return cells


# LEF: pin directions and macro class
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"block": False, "pins": {}, "use": {}})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin:
                    master["use"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = None
    return masters


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    match = re.fullmatch(r"\d+'[bB]([01])", token)
    if match:
        return "1'b" + match.group(1)
    return token


class Netlist:
    def __init__(self, path, masters):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.read(path, masters)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    if net in self.drivers:
                        fail(f"{path}: net {net} has several drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read(self, path, masters):
        instance_re = re.compile(r"^  ([\w$]+) (\\\S+|[A-Za-z_][\w$]*)\s*\($")
        pin_re = re.compile(r"^\s*\.([\w$]+)\((.*)\),?$")
        declaration_re = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = declaration_re.match(line)
                if match:
                    kind, _, high, low, name = match.groups()
                    if high is None:
                        bits = [name]
                    else:
                        step = 1 if int(low) >= int(high) else -1
                        bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                    continue
                if current is None:
                    match = instance_re.match(line)
                    if match:
                        master, name = match.group(1), net_name(match.group(2))
                        if master not in masters:
                            fail(f"{path}:{number}: no LEF for {master}")
                        current = {}
                        self.instances[name] = (master, current)
                    continue
                if line.strip() == ");":
                    current = None
                    continue
                match = pin_re.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
                pin, expression = match.group(1), match.group(2).strip()
                if expression.startswith("{"):
                    items = [item for item in expression.strip("{} ").split(",")]
                    width = len(items)
                    for index, item in enumerate(items):
                        current[f"{pin}[{width - 1 - index}]"] = net_name(item)
                elif expression:
                    current[pin] = net_name(expression)


class Signatures:
    """Canonical signature of the logic that drives each net. Buffers pass
    their input's signature on, gates are named by their function without
    the drive strength, and cones end at ports, constants and the outputs of
    registers and macros, which keep their names."""

    def __init__(self, netlist, cells, masters):
        self.netlist = netlist
        self.cells = cells
        self.masters = masters
        self.memo = {}
        self.kinds = {}
        self.input_pins = {}

    def kind(self, master):
        if master not in self.kinds:
            self.kinds[master] = self.classify(master)
        return self.kinds[master]

    def classify(self, master):
        if self.masters[master]["block"]:
            return "macro"
        cell = self.cells.get(master)
        if cell is None:
            fail(f"no Liberty for {master}")
        if cell["sequential"]:
            return "register"
        functions = [cell["functions"].get(pin) for pin, direction in self.masters[master]["pins"].items()
                     if direction == "OUTPUT"]
        if functions and all(function in ("0", "1") for function in functions):
            return "tie"
        inputs = self.inputs(master)
        if len(inputs) == 1 and functions == [inputs[0]]:
            return "buffer"
        return "gate"

    def inputs(self, master):
        if master in self.input_pins:
            return self.input_pins[master]
        use = self.masters[master]["use"]
        self.input_pins[master] = sorted(pin for pin, direction in self.masters[master]["pins"].items()
                                         if direction == "INPUT" and use.get(pin) not in ("POWER", "GROUND"))
        return self.input_pins[master]

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.netlist.instances[name][0]
        kind = self.kind(master)
        if kind in ("macro", "register"):
            return ("inst", name, pin)
        if kind == "tie":
            return ("const", self.cells[master]["functions"][pin])
        return None

    def of(self, net):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, leaving = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = b"undriven" if leaf[0] == "undriven" else "/".join(leaf).encode()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = [p for p in self.inputs(master) if p in pins]
            if not leaving:
                if current in open_nets:
                    fail(f"combinational loop through {name}")
                open_nets.add(current)
                stack.append((current, True))
                stack.extend((pins[p], False) for p in inputs if pins[p] not in self.memo)
                continue
            open_nets.discard(current)
            if self.kind(master) == "buffer":
                self.memo[current] = self.memo[pins[inputs[0]]]
            else:
                digest = hashlib.blake2b(digest_size=16)
                digest.update(f"{re.sub(r'_[0-9]+$', '', master)}.{pin}".encode())
                for p in self.inputs(master):
                    digest.update(b"|" + p.encode() + b"=" + (self.memo[pins[p]] if p in pins else b"open"))
                self.memo[current] = digest.digest()
        return self.memo[net]

    def cone(self, net):
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            name, _ = self.netlist.drivers[current]
            cells.add(name)
            master, pins = self.netlist.instances[name]
            stack.extend(pins[p] for p in self.inputs(master) if p in pins)
        return cells


class Simulation:
    """Response of each net to a fixed pseudo-random stimulus, bit-parallel.
    Every leaf (port, register or macro output) takes the same stream in
    both netlists, drawn from its name, so equal logic gives equal words."""

    def __init__(self, signatures, width):
        self.signatures = signatures
        self.netlist = signatures.netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.signatures.cells[master]["functions"].get(pin)
            if text is None:
                fail(f"no function for {master}/{pin} in the Liberty")
            expression = text.replace("!", "~")
            pins = self.signatures.inputs(master)
            for name in re.findall(r"[A-Za-z_]\w*", expression):
                if name not in pins:
                    fail(f"{master}/{pin}: function {text} names {name}")
            self.functions[key] = eval(f"lambda {', '.join(pins) or '_'}: {expression}")
        return self.functions[key]

    def stimulus(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        if leaf[0] == "undriven":
            return 0
        seed = int.from_bytes(hashlib.blake2b("/".join(leaf).encode(), digest_size=8).digest(), "little")
        return random.Random(seed).getrandbits(self.width)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.signatures.leaf(current)
            if leaf is not None:
                self.values[current] = self.stimulus(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = self.signatures.inputs(master)
            waiting = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = [self.values[pins[p]] if p in pins else 0 for p in inputs]
            self.values[current] = self.function(master, pin)(*arguments) & self.mask
            stack.pop()
        return self.values[net]


def endpoints(netlist, signatures, cells):
    """Next-state pins of registers, clock gates and macros: every signal
    input but the clock."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        kind = signatures.kind(master)
        if kind not in ("macro", "register"):
            continue
        clocks = cells.get(master, {}).get("clocks", set())
        result[name] = {pin: pins.get(pin) for pin in signatures.inputs(master) if pin not in clocks}
    return result


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--vectors", type=int, default=1 << 16)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    masters = read_lef(args.lef)
    base = Netlist(args.base, masters)
    new = Netlist(args.new, masters)
    base_signatures = Signatures(base, cells, masters)
    new_signatures = Signatures(new, cells, masters)
    base_endpoints = endpoints(base, base_signatures, cells)
    new_endpoints = endpoints(new, new_signatures, cells)

    # Register sets must match: a new flop would have to join a scan chain.
    only_base = sorted(set(base_endpoints) - set(new_endpoints))
    only_new = sorted(set(new_endpoints) - set(base_endpoints))
    if only_base or only_new:
        for name in only_base:
            print(f"eco cones: only in {args.base}: {name}")
        for name in only_new:
            print(f"eco cones: only in {args.new}: {name}")
        fail(f"{len(only_base)} registers or macros only in the base netlist and {len(only_new)} only in "
             "the new one; new or removed flops need a scan chain edit, which this ECO does not make")
    if base.inputs != new.inputs or base.outputs != new.outputs:
        fail("the ports differ between the netlists")

    # output ports are compared too, but not patched
    changed_outputs = sorted(port for port in new.outputs
                             if base_signatures.of(port) != new_signatures.of(port))
    if changed_outputs:
        fail(f"the logic of {len(changed_outputs)} output ports changed ({' '.join(changed_outputs[:8])}); "
             "only register and macro inputs are patched")

    # Changed next-state pins. A pin whose structure differs is settled by
    # simulation, since synthesis also restructures logic that the patch left
    # alone. The equivalence check of the result is the proof.
    base_simulation = Simulation(base_signatures, args.vectors)
    new_simulation = Simulation(new_signatures, args.vectors)
    restructured = 0
    changed = {}
    for name in sorted(new_endpoints):
        base_master = base.instances[name][0]
        new_master = new.instances[name][0]
        if re.sub(r"_[0-9]+$", "", base_master) != re.sub(r"_[0-9]+$", "", new_master):
            fail(f"{name} changes from {base_master} to {new_master}; a register swap is not patched")
        pins = []
        for pin, net in new_endpoints[name].items():
            base_net = base_endpoints[name].get(pin)
            new_signature = new_signatures.of(net) if net else b"open"
            base_signature = base_signatures.of(base_net) if base_net else b"open"
            if new_signature == base_signature:
                continue
            if net is None:
                fail(f"{name}/{pin} is left open in the new netlist")
            if base_net and base_simulation.of(base_net) == new_simulation.of(net):
                restructured += 1
                continue
            pins.append(pin)
        if pins:
            changed[name] = pins

    # new logic: the union of the changed pins' cones in the new netlist
    copied = set()
    sizes = {}
    for name, pins in changed.items():
        new_cone = set()
        base_cone = set()
        for pin in pins:
            new_cone |= new_signatures.cone(new_endpoints[name][pin])
            if base_endpoints[name].get(pin):
                base_cone |= base_signatures.cone(base_endpoints[name][pin])
        sizes[name] = (len(new_cone), len(base_cone))
        copied |= new_cone
    base_union = set()
    for name, pins in changed.items():
        for pin in pins:
            if base_endpoints[name].get(pin):
                base_union |= base_signatures.cone(base_endpoints[name][pin])

    # new names, kept apart from every base name by the prefix
    used = set()

    def fresh(name):
        stem = args.prefix + (re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_") or "x")
        candidate = stem
        count = 1
        while candidate in used:
            count += 1
            candidate = f"{stem}_{count}"
        used.add(candidate)
        return candidate

    cell_names = {name: fresh(name) for name in sorted(copied)}
    net_names = {}

    def reference(net):
        leaf = new_signatures.leaf(net)
        if leaf is None:
            if net not in net_names:
                net_names[net] = fresh(net)
            return f"net {net_names[net]}"
        if leaf[0] == "inst":
            return f"inst {db_name(leaf[1])} {leaf[2]}"
        if leaf[0] == "port":
            return f"port {leaf[1]}"
        if leaf[0] == "const":
            return f"const {leaf[1]}"
        fail(f"net {net} of the new logic has no driver")

    lines = []
    for name in sorted(copied):
        master, pins = new.instances[name]
        lines.append(f"cell {cell_names[name]} {master}")
        directions = masters[master]["pins"]
        for pin in sorted(pins):
            net = pins[pin]
            if directions.get(pin) == "OUTPUT":
                used_by_copy = any(load in copied for load, _ in new.loads[net])
                used_by_endpoint = any(load in changed and pin_ in changed[load] for load, pin_ in new.loads[net])
                if used_by_copy or used_by_endpoint:
                    lines.append(f"pin {cell_names[name]} {pin} {reference(net)}")
            else:
                lines.append(f"pin {cell_names[name]} {pin} {reference(net)}")
    for name, pins in changed.items():
        for pin in pins:
            lines.append(f"endpoint {db_name(name)} {pin} {reference(new_endpoints[name][pin])}")
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))

    # report
    registers = sum(1 for name in new_endpoints if new_signatures.kind(new.instances[name][0]) == "register")
    summary = (f"changed next-state logic: {len(changed)} of {len(new_endpoints)} registers and macros "
               f"({registers} registers), new logic {len(copied)} cells, base logic {len(base_union)} cells; "
               f"{restructured} pins restructured alone ({args.vectors} vectors)")
    with open(args.report, "w") as report:
        report.write(f"base netlist {args.base}\nnew netlist  {args.new}\n{summary}\n\n")
        report.write(f"{'register':<48} {'pins':<10} {'new cone':>8} {'base cone':>9}\n")
        for name, pins in changed.items():
            report.write(f"{name:<48} {','.join(pins):<10} {sizes[name][0]:>8} {sizes[name][1]:>9}\n")
    print(f"eco cones: {summary}")


if __name__ == "__main__":
    main()
