#!/usr/bin/env python3
"""Chain lengths for the scan shift bench, from the flow's chain file.

Each line of the chain file is one chain: its number, its clock tree, its
length and then its flops from scan_in to scan_out. Lines starting with #
are skipped.
"""

import argparse
import os
import sys

CHAINS = 8


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"'{path}' is missing or empty" if path else "no chain file given")

    lengths = {}
    with open(args.chains) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
                fail(f"{args.chains}:{number}: cannot read '{line.strip()[:80]}'")
            chain, length, flops = int(words[0]), int(words[2]), words[3:]
            if chain >= CHAINS or chain in lengths:
                fail(f"{args.chains}:{number}: unexpected chain {chain}")
            if length != len(flops):
                fail(f"{args.chains}:{number}: chain {chain} has length {length} but lists {len(flops)} flops")
            lengths[chain] = length

    for chain in range(CHAINS):
        if chain not in lengths:
            fail(f"chain {chain} is not in {args.chains}")
        if lengths[chain] == 0:
            fail(f"chain {chain} has length 0")

    with open(args.output, "w") as output:
        for chain in range(CHAINS):
            output.write(f"+length{chain}={lengths[chain]}\n")
    print("scan: chain lengths " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))


if __name__ == "__main__":
    main()
