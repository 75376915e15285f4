#!/usr/bin/env python3
"""Checks a routed metal-only patch of pcc against the base final DEF."""
import argparse
import hashlib
import re
import sys

from def_reader import read_def, statements

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
LEF_VIA_RE = re.compile(r"^(L1|M\d)M(\d)_")
POINT_RE = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def plain(name):
    return name.replace("\\", "")


def outside_nets(path):
    """Digest of the DEF without its NETS section."""
    digest = hashlib.blake2b(digest_size=16)
    inside = False
    with open(path, "rb") as handle:
        for line in handle:
            if inside:
                inside = not line.startswith(b"END NETS")
                continue
            if line.startswith(b"NETS "):
                inside = True
                continue
            digest.update(line)
    return digest.digest()


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no UNITS line")


def via_layers(path):
    """Layers of the DEF's own vias, by via name."""
    layers = {}
    with open(path) as handle:
        for statement in statements(handle, "VIAS"):
            match = re.search(r"^- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", statement)
            if match:
                layers[match.group(1)] = (match.group(2), match.group(3))
    return layers


def layers_of_via(name, generated):
    if name in generated:
        return generated[name]
    match = LEF_VIA_RE.match(name)
    if not match:
        raise ValueError(f"cannot tell the layers of via {name}")
    lower = "li1" if match.group(1) == "L1" else f"met{match.group(1)[1]}"
    return lower, f"met{match.group(2)}"


def wire_lengths(routing, generated):
    """Wire length in database units by layer, and every layer that the
    routing touches, vias included."""
    lengths = {}
    touched = set()
    for item in re.split(r"\bNEW\b", routing):
        item = item.replace("+ ROUTED", "").strip().rstrip(";").strip()
        if not item:
            continue
        tokens = re.findall(r"\([^)]*\)|\S+", item)
        layer = tokens[0]
        touched.add(layer)
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith("("):
                match = POINT_RE.match(token)
                if not match:
                    continue
                x, y = match.groups()
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
                else:
                    x, y = int(x), int(y)
                last = (x, y)
            elif token == "RECT":
                index += 1
            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                index += 0 if token == "TAPER" else 1
            else:
                lower, upper = layers_of_via(token, generated)
                touched.update((lower, upper))
                layer = upper if layer == lower else lower
    return lengths, touched


def routing_text(path, names):
    """Routing of the named nets (plain names), as text."""
    found = {}
    with open(path) as handle:
        for statement in statements(handle, "NETS"):
            name = plain(statement.split()[1])
            if name in names:
                found[name] = statement.partition(" + ROUTED ")[2]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the release")
    parser.add_argument("--routed", required=True, help="routed DEF of the metal patch")
    parser.add_argument("--nets", required=True, help="changed nets, as the patch step lists them")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", default="met4")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = {plain(line.split()[0]) for line in handle if line.strip()}

    base_cells, base_nets = read_def(args.base)
    routed_cells, routed_nets = read_def(args.routed)
    base_nets = {plain(name): value for name, value in base_nets.items()}
    routed_nets = {plain(name): value for name, value in routed_nets.items()}

    problems = []

    # cells, fill and taps included
    figures = {"added": [], "removed": [], "moved": [], "resized": [], "status": []}
    for name, base in base_cells.items():
        routed = routed_cells.get(name)
        if routed is None:
            figures["removed"].append(name)
            continue
        if routed[0] != base[0]:
            figures["resized"].append(name)
        if routed[2:] != base[2:]:
            figures["moved"].append(name)
        if routed[1] != base[1]:
            figures["status"].append(name)
    figures["added"] = [name for name in routed_cells if name not in base_cells]
    for kind, names in figures.items():
        for name in sorted(names)[:20]:
            problems.append(f"cell {name} {kind}")
        if len(names) > 20:
            problems.append(f"and {len(names) - 20} more cells {kind}")

    # nets outside the changed list
    differing = []
    for name in sorted(set(base_nets) | set(routed_nets)):
        if name in changed:
            continue
        base = base_nets.get(name)
        routed = routed_nets.get(name)
        if base is None:
            differing.append(f"net {name} is new but not in the changed list")
        elif routed is None:
            differing.append(f"net {name} is gone")
        elif base[0] != routed[0]:
            differing.append(f"net {name} has other connections")
        elif base[1] != routed[1]:
            differing.append(f"net {name} has other wiring")
    problems.extend(differing[:50])
    if len(differing) > 50:
        problems.append(f"and {len(differing) - 50} more nets outside the changed list differ")

    # everything but the nets: header, rows, tracks, vias, components, pins,
    # blockages and the power grid
    if outside_nets(args.base) != outside_nets(args.routed):
        problems.append("the DEF differs outside its NETS section")

    # changed nets
    generated = via_layers(args.routed)
    routing = routing_text(args.routed, changed)
    base_routing = routing_text(args.base, changed)
    top = LAYERS.index(args.top_layer)
    rows = []
    rerouted = 0
    totals = {}
    for name in sorted(changed):
        if name not in routed_nets:
            problems.append(f"changed net {name} is not in {args.routed}")
            continue
        base = base_nets.get(name)
        routed = routed_nets[name]
        if base is None or base[1] != routed[1]:
            rerouted += 1
        lengths, touched = wire_lengths(routing.get(name, ""), generated)
        high = sorted(layer for layer in touched if layer in LAYERS and LAYERS.index(layer) > top)
        if high:
            problems.append(f"changed net {name} has wiring on {', '.join(high)}")
        if routed[1] is None and len(routed[0]) > 1:
            problems.append(f"changed net {name} has {len(routed[0])} pins and no wiring")
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0) + length
        before, _ = wire_lengths(base_routing.get(name, ""), generated)
        rows.append((name, 0 if base is None else len(base[0]), len(routed[0]), sum(before.values()), lengths))

    verdict = "PASS" if not problems else "FAIL"
    summary = (f"metal check: {verdict}, {len(changed)} nets changed, {rerouted} rerouted, "
               f"cells added {len(figures['added'])}, removed {len(figures['removed'])}, "
               f"moved {len(figures['moved'])}, resized {len(figures['resized'])}, "
               f"{len(differing)} other nets differ")
    shown = LAYERS[: top + 1]
    micron = units(args.routed)
    with open(args.report, "w") as handle:
        handle.write(summary + "\n")
        handle.write(f"base {args.base}\nrouted {args.routed}\n\n")
        handle.write("changed nets: pins in the base and now, wire length in um in the base and now by layer\n")
        header = (f"{'net':<40} {'pins':>5} {'now':>5} {'base':>9}" + "".join(f" {layer:>8}" for layer in shown)
                  + f" {'total':>9}")
        handle.write(header + "\n")
        for name, pins_before, pins_after, length_before, lengths in rows:
            cells = "".join(f" {lengths.get(layer, 0) / micron:8.2f}" for layer in shown)
            handle.write(f"{name:<40} {pins_before:5d} {pins_after:5d} {length_before / micron:9.2f}{cells} "
                         f"{sum(lengths.values()) / micron:9.2f}\n")
        cells = "".join(f" {totals.get(layer, 0) / micron:8.2f}" for layer in shown)
        total_before = sum(row[3] for row in rows)
        handle.write(f"{'all':<40} {'':5} {'':5} {total_before / micron:9.2f}{cells} {sum(totals.values()) / micron:9.2f}\n")
        if problems:
            handle.write("\nproblems\n")
            handle.write("".join(problem + "\n" for problem in problems))
    print(summary)
    for problem in problems:
        print(f"metal check: {problem}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
