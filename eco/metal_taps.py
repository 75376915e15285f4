#!/usr/bin/env python3
"""Base nets for the ports of a metal-only patch.

A register tap takes the register's output and every buffered copy of it. An
expression tap is found by simulation: every leaf of the base netlist gets a
pseudo-random stream, the expression is evaluated on the registers' streams,
and each base net whose response equals a bit of it (or its complement) is a
candidate. Simulation only proposes the taps; the equivalence checks of the
patched layout prove them.
"""
import argparse
import json
import re
import sys

from cones import Signatures, Simulation, read_lef, read_liberty
from metal_netlist import Netlist, from_def, register_key


def fail(message):
    print(f"metal taps: FAIL, {message}")
    sys.exit(1)


def read_taps(path):
    taps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split(None, 2)
            if len(words) != 3 or words[1] not in ("reg", "pin", "expr", "clock", "drive", "place"):
                fail(f"{path}:{number}: cannot read '{text}'")
            taps.append(tuple(words))
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="layout netlist or DEF of the base")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bits", type=int, default=17, help="bits of an expression tap")
    parser.add_argument("--width", type=int, default=1024)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    masters = read_lef(args.lef)
    if args.base.endswith(".def"):
        base = from_def(args.base, masters, cells)
    else:
        base = Netlist(args.base, masters, cells)
    signatures = Signatures(base, cells, masters)
    simulation = Simulation(signatures, args.width)
    mask = (1 << args.width) - 1

    registers = {}
    for name, (master, pins) in base.instances.items():
        if signatures.kind(master) == "register" and "Q" in pins:
            registers[register_key(name)] = pins["Q"]

    def register_net(name):
        if name not in registers:
            fail(f"no base register {name}")
        return registers[name]

    # an expression reads registers and input ports
    def leaf_net(name):
        if name in registers:
            return registers[name]
        if name in base.inputs:
            return name
        fail(f"no base register or input port {name}")

    # responses of every driven net, for the search
    responses = {}
    for net in base.drivers:
        value = simulation.of(net)
        if value not in (0, mask):
            responses.setdefault(value, []).append(net)

    def candidates(value, what):
        found = [{"net": net, "polarity": "true"} for net in responses.get(value, [])]
        found += [{"net": net, "polarity": "inverted"} for net in responses.get(~value & mask, [])]
        if not found:
            fail(f"no base net for {what}")
        return found

    # register values of each vector, for the expressions
    def stream(name):
        return simulation.of(leaf_net(name))

    def vectors(expression):
        words = {}

        def word(name, bits):
            if (name, bits) not in words:
                words[(name, bits)] = [stream(f"{name}[{index}]") for index in range(bits)]
            return words[(name, bits)]

        values = []
        for vector in range(args.width):
            def u(name, bits):
                return sum(((bit >> vector) & 1) << index for index, bit in enumerate(word(name, bits)))

            def s(name, bits):
                value = u(name, bits)
                return value - (1 << bits) if value >> (bits - 1) else value

            def b(name):
                return (stream(name) >> vector) & 1

            values.append(eval(expression, {"u": u, "s": s, "b": b}))
        return values

    result = {"ports": {}, "drives": {}, "clocks": {}, "places": {}}
    for port, kind, what in read_taps(args.taps):
        if kind == "reg":
            result["ports"][port] = candidates(simulation.of(register_net(what)), what)
        elif kind == "pin":
            instance, pin = what.rsplit("/", 1)
            found = [name for name in base.instances if register_key(name) == instance or name == instance]
            if len(found) != 1 or pin not in base.instances[found[0]][1]:
                fail(f"no base pin {what}")
            result["ports"][port] = [{"net": base.instances[found[0]][1][pin], "polarity": "true",
                                      "pin": [found[0], pin]}]
        elif kind == "drive":
            instance, pin = what.rsplit("/", 1)
            found = [name for name in base.instances if register_key(name) == instance or name == instance]
            if len(found) != 1 or pin not in base.instances[found[0]][1]:
                fail(f"no base pin {what}")
            result["drives"][port] = [found[0], pin]
        elif kind == "place":
            # Spares exist only in the layout; the synthesized netlist that
            # the patch is merged into has none.
            spare = what.strip()
            if args.base.endswith(".def") and spare not in base.instances:
                fail(f"no spare {spare} for {port}")
            result["places"][port] = spare
        elif kind == "clock":
            period, _, root = what.partition(" ")
            try:
                result["clocks"][port] = {"period": float(period), "root": root.strip()}
            except ValueError:
                fail(f"clock tap {port} needs a period and a root: {what}")
        else:
            values = vectors(what)
            if not port.endswith("[*]"):
                response = sum(1 << vector for vector, value in enumerate(values) if value & 1)
                result["ports"][port] = candidates(response, port)
                continue
            for bit in range(args.bits):
                response = 0
                for vector, value in enumerate(values):
                    if (value >> bit) & 1:
                        response |= 1 << vector
                result["ports"][f"{port[:-3]}[{bit}]"] = candidates(response, f"{port[:-3]}[{bit}]")
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    counts = [len(found) for found in result["ports"].values()]
    print(f"metal taps: {len(result['ports'])} ports resolved, {sum(counts)} candidate nets, "
          f"{len(result['drives'])} driven pins, {len(result['places'])} cells placed by name")


if __name__ == "__main__":
    main()
