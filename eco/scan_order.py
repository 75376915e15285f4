#!/usr/bin/env python3
"""Scan chains traced in a pcc DEF, against the chain file of the stitch."""
import argparse
import re
import sys
from collections import defaultdict

from def_reader import read_def

# Hold and repair buffers, and inverter pairs, may stand between two flops
# of a chain.
BUFFER_RE = re.compile(r"__(buf|bufbuf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER_RE = re.compile(r"__(inv|clkinv|bufinv)_\d+$")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("chains")
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    net_of = {}
    loads = defaultdict(list)
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = name
            loads[name].append((inst, pin))

    def next_stop(net):
        """The scan inputs and scan_out ports that a net reaches through
        buffers and inverters, with an odd count of inverters marked."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port" if not inverted else "inverted", pin))
                elif pin == "SCD":
                    found.append(("flop" if not inverted else "inverted", inst))
                elif pin == "A" and (inst, "Y") in net_of and INVERTER_RE.search(cells[inst][0]):
                    queue.append((net_of[(inst, "Y")], 1 - inverted))
                elif pin == "A" and (inst, "X") in net_of and BUFFER_RE.search(cells[inst][0]):
                    queue.append((net_of[(inst, "X")], inverted))
        return found

    expected = {}
    with open(args.chains) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                expected[int(words[0])] = words[3:]

    failures = 0
    for chain in sorted(expected):
        traced = []
        stop = next_stop(net_of[("PIN", f"scan_in[{chain}]")])
        while len(stop) == 1 and stop[0][0] == "flop" and len(traced) <= len(expected[chain]):
            traced.append(plain(stop[0][1]))
            stop = next_stop(net_of.get((stop[0][1], "Q"), ""))
        ends = stop == [("port", f"scan_out[{chain}]")]
        if traced == expected[chain] and ends:
            print(f"scan: chain {chain} has its {len(traced)} flops in the stitched order")
            continue
        failures += 1
        first = next((i for i, (a, b) in enumerate(zip(traced, expected[chain])) if a != b),
                     min(len(traced), len(expected[chain])))
        print(f"scan: chain {chain} differs from flop {first} on: {len(traced)} flops traced, "
              f"{len(expected[chain])} stitched, {'ends' if ends else 'does not end'} at scan_out[{chain}]")
    if failures or not expected:
        print(f"scan: FAIL, {failures} of {len(expected)} chains differ from {args.chains}")
        return 1
    print(f"scan: PASS, {len(expected)} chains as stitched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
