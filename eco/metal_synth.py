#!/usr/bin/env python3
"""Netlist of a metal-only change at synthesis level: the base's synthesized
netlist with the mapped patch merged in, as the layout has it.

The patch's ports are tied to the base netlist's own nets (found again in
that netlist, by the same taps), its flops take their RTL names and the
base's clock nets, and each driven base pin moves onto the patch's output.
Nothing of the base netlist changes but those pins.
"""
import argparse
import json
import re
import sys

from metal_netlist import INSTANCE_RE, PIN_RE

HD = "sky130_fd_sc_hd__"


def fail(message):
    print(f"metal synth: FAIL, {message}")
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--patch", required=True, help="mapped patch netlist")
    parser.add_argument("--taps", required=True, help="JSON of eco/metal_taps.py on the base netlist")
    parser.add_argument("--names", nargs="*", default=[], help="PATCH_PREFIX=RTL_PREFIX of the patch's flops")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    patch = open(args.patch).read()
    taps = json.load(open(args.taps))
    names = dict(item.split("=", 1) for item in args.names)

    # the patch's cells and nets
    cells = []
    for match in INSTANCE_RE.finditer(patch):
        master, name, body = match.groups()
        if not master.startswith(HD):
            continue
        pins = {pin: " ".join(value.split()) for pin, value in PIN_RE.findall(body)}
        cells.append((master, name.lstrip("\\").strip(), pins))

    # ports: a tap of its own polarity, an inverted one through an inverter,
    # a clock, or an output that a base pin takes
    net_of = {}
    extra = []
    for port, found in taps["ports"].items():
        true_nets = [item["net"] for item in found if item["polarity"] == "true"]
        if true_nets:
            net_of[port] = true_nets[0]
        else:
            plain = re.sub(r"[^\w]", "_", port)
            net_of[port] = "metal_" + plain
            extra.append((HD + "inv_2", "metal_tap_inverter_" + plain, {"A": found[0]["net"], "Y": net_of[port]}))
    # A clock comes from a port, or from the clock gate that drives its tree.
    for port, clock in taps["clocks"].items():
        kind, _, source = clock["root"].partition(" ")
        if kind == "port":
            net_of[port] = source
            continue
        found = re.search(re.escape(escaped(source).strip()) + r"\s*\((?:[^;]*?)\.GCLK\(([^()]*)\)", base, re.S)
        if not found:
            fail(f"no clock gate output of {source} in the base netlist")
        net_of[port] = found.group(1).strip().lstrip("\\").strip()
    outputs = set(taps["drives"])

    def net(value):
        value = value.lstrip("\\").strip()
        if re.fullmatch(r"\d+'[bB][01]", value):
            return value
        if value in net_of:
            return net_of[value]
        if value in outputs:
            return f"metal_{value}"
        return "metal_" + re.sub(r"[^\w]", "_", value).strip("_")

    # flops keep the RTL's register names
    def cell_name(name):
        for prefix, rtl in names.items():
            if name.startswith(prefix + "."):
                return rtl + name[len(prefix):]
        return "metal_" + re.sub(r"[^\w]", "_", name).strip("_")

    lines = []
    wires = set()
    for master, name, pins in cells + extra:
        connections = []
        for pin, value in pins.items():
            target = net(value) if (master, name, pins) not in extra else value
            if target.startswith("metal_"):
                wires.add(target)
            constant = re.fullmatch(r"\d+'[bB][01]", target)
            connections.append(f".{pin}({target if constant else escaped(target)})")
        lines.append(f"  {master} {escaped(cell_name(name) if (master, name, pins) not in extra else name)} "
                     f"({', '.join(connections)});")

    # base pins that the patch drives
    moved = 0
    for port, (instance, pin) in taps["drives"].items():
        pattern = re.compile(r"(\s" + re.escape(escaped(instance).strip()) + r"\s*\((?:[^;]*?))\." + re.escape(pin)
                             + r"\(([^()]*)\)", re.S)
        base, count = pattern.subn(lambda match: match.group(1) + f".{pin}({escaped(net(port))})", base, count=1)
        if count != 1:
            fail(f"no pin {instance}/{pin} in the base netlist")
        wires.add(net(port))
        moved += 1

    end = base.rfind("endmodule")
    if end < 0:
        fail("the base netlist has no endmodule")
    merged = (base[:end] + "  // metal-only change, merged by eco/metal_synth.py\n"
              + "".join(f"  wire {escaped(wire)};\n" for wire in sorted(wires)) + "\n".join(lines) + "\n"
              + base[end:])
    with open(args.out, "w") as handle:
        handle.write(merged)
    print(f"metal synth: {len(cells)} patch cells and {len(extra)} tap inverters merged, {moved} base pins moved")


if __name__ == "__main__":
    main()
