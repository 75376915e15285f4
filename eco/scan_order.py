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

# A lockup latch (D in, Q out) stands where a chain changes clock tree. The
# chain file names it latch:NAME among the flops.
LATCH_RE = re.compile(r"__dlxtn_\d+$")
LATCH_PREFIX = "latch:"


def plain(name):
    return name.replace("\\", "")


def is_latch(element):
    return element.startswith(LATCH_PREFIX)


def tally(elements):
    latches = sum(1 for element in elements if is_latch(element))
    return len(elements) - latches, latches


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
        """The scan inputs, lockup latch inputs and scan_out ports that a
        net reaches through buffers and inverters, with an odd count of
        inverters marked."""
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
                elif pin == "D" and (inst, "Q") in net_of and LATCH_RE.search(cells[inst][0]):
                    found.append(("latch" if not inverted else "inverted", inst))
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
        while len(stop) == 1 and stop[0][0] in ("flop", "latch") and len(traced) <= len(expected[chain]):
            kind, inst = stop[0]
            traced.append(plain(inst) if kind == "flop" else LATCH_PREFIX + plain(inst))
            stop = next_stop(net_of.get((inst, "Q"), ""))
        ends = stop == [("port", f"scan_out[{chain}]")]
        flops, latches = tally(traced)
        if traced == expected[chain] and ends:
            passed = [f"{element[len(LATCH_PREFIX):]} after flop {tally(traced[:index])[0]}"
                      for index, element in enumerate(traced) if is_latch(element)]
            print(f"scan: chain {chain} has its {flops} flops in the stitched order"
                  + (f", through {', '.join(passed)}" if passed else ""))
            continue
        failures += 1
        first = next((i for i, (a, b) in enumerate(zip(traced, expected[chain])) if a != b),
                     min(len(traced), len(expected[chain])))
        stitched_flops, stitched_latches = tally(expected[chain])
        print(f"scan: chain {chain} differs from flop {tally(expected[chain][:first])[0]} on: "
              f"{flops} flops and {latches} latches traced, {stitched_flops} and {stitched_latches} stitched, "
              f"{'ends' if ends else 'does not end'} at scan_out[{chain}]")
        wanted = expected[chain][first] if first < len(expected[chain]) else "scan_out"
        if first < len(traced):
            found = f"has {traced[first]}"
        else:
            found = "reaches " + (" and ".join(f"{kind} {plain(name)}" for kind, name in stop) or "nothing")
        print(f"scan:   the stitch has {wanted} there, the DEF {found}")
    if failures or not expected:
        print(f"scan: FAIL, {failures} of {len(expected)} chains differ from {args.chains}")
        return 1
    print(f"scan: PASS, {len(expected)} chains as stitched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
