"""Flat cell netlists as synthesis or the router writes them."""
import re
import sys
from collections import defaultdict

INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION_RE = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)


def fail(message):
    print(f"metal netlist: FAIL, {message}")
    sys.exit(1)


def net_name(token):
    token = " ".join(token.split())
    if token.startswith("\\"):
        return token[1:].strip()
    match = re.fullmatch(r"\d+'[bB]([01])", token)
    if match:
        return "1'b" + match.group(1)
    return token


class Netlist:
    """A flat cell netlist, as synthesis or the router writes it."""

    def __init__(self, path, masters, cells):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for kind, _, high, low, name in DECLARATION_RE.findall(text):
            if not high:
                bits = [name]
            else:
                step = 1 if int(low) >= int(high) else -1
                bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.instances = {}
        for match in INSTANCE_RE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in masters:
                fail(f"{path}: no LEF for {master}")
            if master not in cells and not masters[master]["block"]:
                continue
            pins = {}
            for pin, expression in PIN_RE.findall(body):
                expression = expression.strip()
                if expression.startswith("{"):
                    items = expression.strip("{} ").split(",")
                    for index, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - index}]"] = net_name(item)
                elif expression:
                    pins[pin] = net_name(expression)
            self.instances[net_name(name)] = (master, pins)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0], directions.get(pin)) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in self.outputs:
            self.loads[net].append(("PIN", net))


def register_key(name):
    """Register names as synthesis gives them, without the cell suffix."""
    return re.sub(r"\$_\w+$", "", name)


def from_def(path, masters, cells):
    """The same netlist, read from a DEF's components, pins and nets."""
    from def_reader import read_def, statements

    netlist = Netlist.__new__(Netlist)
    netlist.inputs = set()
    netlist.outputs = set()
    with open(path) as handle:
        for statement in statements(handle, "PINS"):
            match = re.match(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", statement)
            if not match:
                fail(f"{path}: cannot read pin '{statement[:80]}'")
            name = match.group(2).replace("\\", "")
            (netlist.inputs if match.group(3) == "INPUT" else netlist.outputs).add(name)
    components, nets = read_def(path)
    netlist.instances = {}
    for name, (master, *_) in components.items():
        if master not in masters:
            fail(f"{path}: no LEF for {master}")
        if master in cells or masters[master]["block"]:
            netlist.instances[name.replace("\\", "")] = (master, {})
    for net, (connections, _) in nets.items():
        net = net.replace("\\", "")
        for instance, pin in connections:
            instance = instance.replace("\\", "")
            if instance in netlist.instances:
                netlist.instances[instance][1][pin] = net
    netlist.drivers = {}
    netlist.loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        directions = masters[master]["pins"]
        for pin, net in pins.items():
            if directions.get(pin) == "OUTPUT":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for net in netlist.outputs:
        netlist.loads[net].append(("PIN", net))
    return netlist
