#!/usr/bin/env python3
"""Split the workload power of pcc by clock domain and SRAM macro, compare it with sign-off's, and detail it by
register group, clock tree level, logic group, SRAM port and unit, on the final layout or at placement."""
import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import deque
from pathlib import Path
from types import SimpleNamespace

DOMAINS = ("smp", "sym", "upd", "ring")
KINDS = ("register", "clock", "logic")
MACRO_NAMES = {"sky130_sram_1kbyte_1rw1r_8x1024_8": "history SRAMs", "sky130_sram_1kbyte_1rw1r_32x256_8": "coefficient SRAMs"}
DETAILS = ("groups.rst", "clock_levels.rst", "logic.rst", "srams.rst", "units.rst")
REGISTER_SHARE = 0.9
LOGIC_ROWS = 15
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def read_table(path, heading):
    need(path.is_file(), f"{path} is missing")
    rows = list(csv.reader(path.open(), delimiter="\t"))
    need(rows and rows[0] == heading, f"{path}: the heading is not {heading}")
    for row in rows[1:]:
        need(len(row) == len(heading), f"{path}: row not understood: {row}")
    return rows[1:]


def read_power(path, parts=None):
    """{instance: (cell, watts)} of a power session, and {instance: [internal, switching, leakage, total]} in parts."""
    found = {}
    for name, cell, *watts in read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            values = [float(value) for value in watts]
        except ValueError:
            raise Unreadable(f"{path}: row not understood: {name} {cell} {watts}")
        need(abs(sum(values[:3]) - values[3]) <= 1e-6 * max(1e-9, abs(values[3])), f"{path}: the parts of {name} do not add up")
        found[name] = (cell, values[3])
        if parts is not None:
            parts[name] = values
    need(found, f"{path}: no instance")
    return found


def finished(log, word):
    need(log.is_file(), f"{log} is missing")
    text = log.read_text(errors="replace")
    need("FAIL session" not in text and f"POWER DONE {word}" in text, f"{log}: the session did not finish")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the folder of make power-split")
    parser.add_argument("signoff", type=Path, help="sign-off's output folder")
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--placed", action="store_true", help="the netlist is the placed one, with estimated parasitics")
    args = parser.parse_args()
    try:
        for name in DETAILS:
            (args.folder / name).unlink(missing_ok=True)
        split = write_split(args.folder, args.signoff, args.limits, args.placed)
        write_details(args.folder, args.signoff, split)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        # A split.rst left behind would let make take the run as done.
        (args.folder / "split.rst").unlink(missing_ok=True)
        print(f"power-split: {error}")
        return 1
    return 0


def read_names(path):
    need(path.is_file(), f"{path} is missing")
    return path.read_text().split()


def write_split(folder, signoff, limits, placed):
    finished(folder / "domains.log", "domains")
    finished(folder / "power.log", "power")
    group = {name: (kind, domain) for name, kind, domain in read_table(folder / "domains.tsv", ["instance", "kind", "domain"])}
    components = {}
    ours = read_power(folder / "instances.tsv", components)
    theirs = read_power(signoff / "power" / "instances.tsv")
    if not placed:
        need(ours.keys() == theirs.keys(), f"the sessions name different instances ({len(ours)} here, {len(theirs)} in sign-off's)")
    unannotated = read_names(folder / "unannotated.txt")
    dropped = read_names(folder / "dropped.txt")
    unknown = group.keys() - ours.keys()
    need(not unknown, f"{len(unknown)} grouped instances are not in the power table, such as {sorted(unknown)[:3]}")

    # The SRAMs' Liberty leaves out most of their power, so sign-off adds the
    # stated figure of each one to it, and so do we.
    stated = tomllib.loads(limits.read_text())["power"]["macro_mw"]
    report = json.loads((signoff / "report.json").read_text())
    need("power_mw" in report["figures"], f"{signoff / 'report.json'} has no power_mw figure")

    cells = {(kind, domain): 0.0 for kind in KINDS + ("macro",) for domain in DOMAINS + ("shared",)}
    macros = {}
    other = {}
    for name, (cell, watts) in ours.items():
        kind, domain = group.get(name, ("other", ""))
        if kind == "macro":
            entry = macros.setdefault(cell, {"domain": domain, "count": 0, "liberty": 0.0, "stated": 0.0})
            need(entry["domain"] == domain, f"the {cell} copies are on {entry['domain']} and {domain}")
            entry["count"] += 1
            entry["liberty"] += watts * 1e3
            entry["stated"] += float(stated.get(cell, 0.0))
        elif kind == "other":
            family = cell.split("__")[-1].rsplit("_", 1)[0] if "__" in cell else cell
            other[family] = other.get(family, 0.0) + watts * 1e3
        else:
            cells[kind, domain] += watts * 1e3

    rows = []
    for domain in DOMAINS:
        parts = [cells[kind, domain] for kind in KINDS]
        rows.append([domain, *parts, sum(parts)])
    rows.append(["logic shared by two or more domains", 0.0, 0.0, cells["logic", "shared"], cells["logic", "shared"]])
    for cell, entry in sorted(macros.items()):
        total = entry["liberty"] + entry["stated"]
        rows.append([f"{MACRO_NAMES.get(cell, cell)} ({entry['count']} on {entry['domain']}, {entry['liberty']:.3f} from Liberty "
                     f"and {entry['stated']:.3f} stated), estimate", "", "", "", total])
    rows.append(["other cells (ports, ties, scan enable, taps, fill)", "", "", sum(other.values()), sum(other.values())])
    total = sum(row[4] for row in rows)
    rows.append(["total", "", "", "", total])

    timer_ours = sum(watts for _, watts in ours.values()) * 1e3
    timer_theirs = sum(watts for _, watts in theirs.values()) * 1e3
    stated_total = sum(entry["stated"] for entry in macros.values())
    comparison = [
        ["timer, all instances", timer_ours, timer_theirs],
        ["stated SRAM power", stated_total, report["figures"]["power_mw"] - timer_theirs],
        ["total", total, report["figures"]["power_mw"]],
    ]

    def cell(value):
        return f"{value:.3f}" if isinstance(value, float) else value

    # The placed netlist lacks the tree, the hold buffers and the later repairs of the final one, so some
    # of its pins take activity that the timer makes up, and some of the workload's is left unused.
    pins = []
    if placed or unannotated or dropped:
        pins = [f"{len(unannotated)} pins of this netlist got no activity from the workload, so the timer set "
                f"theirs itself, mostly by propagation through the logic (``unannotated.txt``), and {len(dropped)} "
                f"pins and ports of the workload's activity are not in this netlist (``dropped.txt``)."]

    banner = (".. Generated by make power-split-placed from the placed database and sign-off's activity. Do not edit."
              if placed else ".. Generated by make power-split from sign-off's power inputs. Do not edit.")
    corner = "typical corner, placement estimates" if placed else "typical corner"
    heading = ["domain or part", "registers (mW)", "clock network (mW)", "logic (mW)", "total (mW)", "share"]
    text = [banner, "", f".. list-table:: Workload power by clock domain and SRAM macro, {corner}", "   :header-rows: 1", ""]
    for index, row in enumerate([heading] + rows):
        values = row if index == 0 else [cell(value) for value in row] + [f"{100 * row[4] / total:.1f}%"]
        text.append(f"   * - {values[0]}")
        text += [f"     - {value}".rstrip() for value in values[1:]]
    against = "Against sign-off's power check of the routed layout (mW)" if placed else "Against sign-off's power check (mW)"
    text += ["", f".. list-table:: {against}", "   :header-rows: 1", "",
             "   * - part", "     - here", "     - sign-off", "     - difference"]
    for name, here, there in comparison:
        text += [f"   * - {name}", f"     - {here:.3f}", f"     - {there:.3f}", f"     - {here - there:+.3f}"]
    text.append("")
    for line in pins:
        text += [line, ""]
    (folder / "split.rst").write_text("\n".join(text))

    with (folder / "other.tsv").open("w") as table:
        table.write("cell_family\tpower_mw\n")
        for family, milliwatts in sorted(other.items(), key=lambda item: -item[1]):
            table.write(f"{family}\t{milliwatts:.6f}\n")

    width = max(len(row[0]) for row in rows)
    print(f"{'domain or part':<{width}}  {'registers':>10}  {'clock':>10}  {'logic':>10}  {'total mW':>10}  share")
    for row in rows:
        print(f"{row[0]:<{width}}  " + "  ".join(f"{cell(value):>10}" for value in row[1:]) + f"  {100 * row[4] / total:5.1f}%")
    print()
    for name, here, there in comparison:
        print(f"{name}: {here:.3f} mW here, {there:.3f} mW in sign-off's, difference {here - there:+.3f} mW "
              f"({100 * (here - there) / there:+.3f}%)" if there else f"{name}: {here:.3f} mW here, {there:.3f} in sign-off's")
    if ours.keys() != theirs.keys():
        print(f"{len(ours.keys() - theirs.keys())} instances are here only and {len(theirs.keys() - ours.keys())} "
              f"in sign-off's table only, {len(ours.keys() & theirs.keys())} in both")
    elif any(ours[name][1] != theirs[name][1] for name in ours):
        worst = max(ours, key=lambda name: abs(ours[name][1] - theirs[name][1]))
        apart = sum(ours[name][1] != theirs[name][1] for name in ours)
        print(f"{apart} of {len(ours)} instances differ from sign-off's, by up to "
              f"{1e3 * (ours[worst][1] - theirs[worst][1]):+.3g} mW at {worst}")
    else:
        print(f"each of the {len(ours)} instances draws exactly the power of sign-off's table")
    print(pins[0] if pins else "every pin has the workload's activity, and all of it is used")
    return SimpleNamespace(group=group, ours=ours, components=components, cells=cells, stated=stated, total=total,
                           placed=placed, banner=banner, corner=corner)


def read_activity(path):
    """{pin or port: (toggles per second, share of time high)} of sign-off's activity file."""
    need(path.is_file(), f"{path} is missing")
    found = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.fullmatch(line.rstrip("\n"))
            need(match, f"{path}:{number}: line not understood")
            try:
                found[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: line not understood")
    need(found, f"{path}: no activity")
    return found


def read_nets(path):
    """Drivers and loads of every signal net, as (instance, pin) with "" for a port."""
    netlist = SimpleNamespace(drivers={}, loads={}, outputs={}, ports={})
    for net, instance, pin, direction in read_table(path, ["net", "instance", "pin", "direction"]):
        need(direction in ("INPUT", "OUTPUT", "INOUT"), f"{path}: direction not understood: {net} {instance} {pin} {direction}")
        if not instance:
            netlist.ports[pin] = net
        # an input port drives its net, as an output pin does
        drives = direction == "INOUT" or (direction == "INPUT") == (instance == "")
        if drives:
            netlist.drivers.setdefault(net, []).append((instance, pin))
            if instance:
                netlist.outputs.setdefault(instance, []).append(net)
        if not drives or direction == "INOUT":
            netlist.loads.setdefault(net, []).append((instance, pin))
    need(netlist.loads, f"{path}: no connection")
    return netlist


def read_clock_energy(path):
    """{cell: {clock pin: [(when, rise, fall)]}} of a Liberty file, energies in J."""
    need(path.is_file(), f"{path} is missing")
    text = path.read_text()
    need(re.search(r'voltage_unit\s*:\s*"1V"', text) and re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", text),
         f"{path}: units not understood")
    unit = 1e-12

    def block(start):
        opening = text.index("{", start)
        depth = 0
        for index in range(opening, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                return opening, index
        raise Unreadable(f"{path}: a block is not closed")

    found = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
        cell_start, cell_end = block(cell.end())
        pins = found.setdefault(cell[1], {})
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', text[cell_start:cell_end]):
            pin_start, pin_end = block(cell_start + pin.end())
            if not re.search(r"\bclock\s*:\s*true\b", text[pin_start:pin_end]):
                continue
            for power in re.finditer(r"\binternal_power\s*\(\s*\)", text[pin_start:pin_end]):
                start, end = block(pin_start + power.end())
                body = text[start:end]
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)
                energy = [re.search(rf'\b{edge}_power\s*\(\s*scalar\s*\)\s*\{{\s*values\s*\(\s*"([^"]+)"', body)
                          for edge in ("rise", "fall")]
                need(all(energy), f"{path}: internal power of {cell[1]}/{pin[1]} not understood")
                pins.setdefault(pin[1], []).append((when[1] if when else "", *(float(value[1]) * unit for value in energy)))
    need(any(found.values()), f"{path}: no clock pin with internal power")
    return found


def fold(name):
    """Register group of an instance: indices and the synthesis suffix dropped, and cluster numbers of top-level cells."""
    name = re.sub(r"\[[^\]]*\]", "", name.split("$", 1)[0])
    return name if "." in name else re.sub(r"\d+", "*", name)


def unit_of(group):
    return group.split(".", 1)[0] if "." in group else group.split("_", 1)[0]


def clock_tree(group, netlist, sources):
    """Level of each clock cell (buffers, inverters and gates from the port, the first one 1), the
    register and macro clock pins that each one drives, and the set of those pins."""
    level = {}
    sinks = {}
    clock_pins = set()
    queue = deque()
    for clock, source in sources:
        if "/" not in source:
            need(source in netlist.ports, f"the clock port {source} is not in the netlist")
            queue.append((netlist.ports[source], 0))
    while queue:
        net, depth = queue.popleft()
        drivers = [instance for instance, _ in netlist.drivers.get(net, []) if instance]
        for instance, pin in netlist.loads.get(net, []):
            kind = group.get(instance, ("other", ""))[0]
            if kind == "clock" and instance not in level:
                level[instance] = depth + 1
                queue.extend((output, depth + 1) for output in netlist.outputs.get(instance, []))
            elif kind in ("register", "macro"):
                clock_pins.add((instance, pin))
                for driver in drivers:
                    sinks[driver] = sinks.get(driver, 0) + 1
    missing = sorted(name for name, (kind, _) in group.items() if kind == "clock" and name not in level)
    need(not missing, f"{len(missing)} clock cells are not reached from a clock port, such as {missing[:3]}")
    return level, sinks, clock_pins


def logic_feeds(group, netlist, clock_pins):
    """{logic cell: the register groups that its output reaches through logic}. Macro and clock gate
    inputs count as groups too, and output ports as "output ports"."""
    feeds = {}
    interned = {}
    visiting = set()
    for start, (kind, _) in group.items():
        if kind != "logic" or start in feeds:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in feeds:
                continue
            loads = [load for net in netlist.outputs.get(cell, []) for load in netlist.loads.get(net, [])]
            if not expanded:
                visiting.add(cell)
                stack.append((cell, True))
                stack += [(instance, False) for instance, _ in loads
                          if group.get(instance, ("",))[0] == "logic" and instance not in feeds and instance not in visiting]
                continue
            found = set()
            for instance, pin in loads:
                kind = group.get(instance, ("other",))[0] if instance else "port"
                if kind == "port":
                    found.add("output ports")
                elif kind == "logic":
                    found |= feeds.get(instance, frozenset())
                elif kind in ("register", "macro", "clock") and (instance, pin) not in clock_pins:
                    found.add(fold(instance))
            found = frozenset(found)
            feeds[cell] = interned.setdefault(found, found)
            visiting.discard(cell)
    return feeds


def feed_name(groups):
    """Unit and name of a logic group from the register groups that it feeds."""
    if not groups:
        return "", "no register or port"
    if len(groups) == 1:
        (only,) = groups
        return ("", only) if only == "output ports" else (unit_of(only), only)
    units = sorted({unit_of(name) for name in groups})
    if len(units) == 1:
        prefix = os.path.commonprefix(sorted(groups))
        prefix = prefix[:max(prefix.rfind("."), prefix.rfind("_")) + 1]
        return units[0], f"{prefix}*"
    if len(units) > 3:
        return "shared", f"{len(units)} units"
    return "shared", " and ".join([", ".join(units[:-1]), units[-1]])


def list_table(title, heading, rows, notes=()):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [heading] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {value}".rstrip() for value in row[1:]]
    text.append("")
    for note in notes:
        text += [note, ""]
    return text


def rate(value):
    return f"{value:.3f}" if value >= 0.01 or value == 0 else f"{value:.2e}"


def write_rst(path, banner, lines):
    path.write_text("\n".join([banner, ""] + lines))


def write_details(folder, signoff, split):
    group = split.group
    parts = split.components
    milliwatts = {name: values[3] * 1e3 for name, values in parts.items()}
    sources = read_table(folder / "clocks.tsv", ["clock", "source"])
    need({clock for clock, _ in sources} == set(DOMAINS), f"{folder / 'clocks.tsv'}: the clocks are not {', '.join(DOMAINS)}")
    netlist = read_nets(folder / "nets.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")

    # Rising edges a second of each clock, at its busiest source. A clock
    # gate that passes some edges of a clock can carry it too (the symbol
    # map's gate carries sym).
    edges = {}
    for clock, source in sources:
        pin = source.replace("/", ".")
        need(pin in activity, f"no activity at {source}, the source of {clock}")
        edges[clock] = max(edges.get(clock, 0.0), activity[pin][0] / 2)
    for clock in DOMAINS:
        need(edges[clock] > 0, f"{clock} does not toggle in the workload")
    shared = {clock: [source for name, source in sources if name == clock] for clock in DOMAINS}
    shared = {clock: names for clock, names in shared.items() if len(names) > 1}

    # register groups
    registers = {}
    silent = 0
    for name, (kind, domain) in group.items():
        if kind != "register":
            continue
        output = activity.get(f"{name}.Q", activity.get(f"{name}.Q_N"))
        need(output is not None or split.placed, f"no activity at the output of {name}")
        entry = registers.setdefault(fold(name), {"flops": 0, "clocks": set(), "changes": 0.0, "edges": 0.0, "mw": 0.0})
        entry["flops"] += 1
        entry["clocks"].add(domain)
        entry["mw"] += milliwatts[name]
        if output is None:
            silent += 1
            continue
        entry["changes"] += output[0]
        entry["edges"] += edges[domain]
    register_mw = sum(split.cells["register", domain] for domain in DOMAINS)
    need(abs(sum(entry["mw"] for entry in registers.values()) - register_mw) < 1e-6,
         "the register groups do not add up to the registers of the split")

    ranked = sorted(registers.items(), key=lambda item: -item[1]["mw"])
    shown = 0
    running = 0.0
    while running < REGISTER_SHARE * register_mw:
        running += ranked[shown][1]["mw"]
        shown += 1

    def register_row(unit, name, entries):
        flops = sum(entry["flops"] for entry in entries)
        clocks = sorted(set().union(*(entry["clocks"] for entry in entries)), key=DOMAINS.index)
        clocked = sum(entry["edges"] for entry in entries)
        changes = rate(sum(entry["changes"] for entry in entries) / clocked) if clocked else ""
        power = sum(entry["mw"] for entry in entries)
        return [unit, name, f"{flops}", ", ".join(clocks), changes, f"{power:.3f}", f"{100 * power / register_mw:.1f}%"]

    rows = [register_row(unit_of(name), f"``{name}``", [entry]) for name, entry in ranked[:shown]]
    rest = [entry for _, entry in ranked[shown:]]
    if rest:
        rows.append(register_row("", f"other groups ({len(rest)})", rest))
    rows.append(register_row("", "all registers", [entry for _, entry in ranked]))
    notes = ["The load rate is the toggle density of Q over the edge density of the group's clock, so it counts "
             "changes of the stored value per active clock edge. A load that leaves the value as it was is not "
             "seen, so the rate is a lower bound on the rate of loads. The power is the flops' own (internal, "
             "switching of their outputs and leakage)."]
    for clock, names in shared.items():
        notes.append(f"The ``{clock}`` clock has {len(names)} sources here ({', '.join(f'``{name}``' for name in names)}), "
                     "and its edges are counted at the busiest one. The load rate of a group behind a clock gate is "
                     "therefore per edge of its clock and not per edge that the gate passes.")
    if silent:
        notes.append(f"{silent} flops have no activity at their output, because the workload's netlist lacks them. "
                     "They are left out of the load rates, and their power is the timer's own estimate.")
    write_rst(folder / "groups.rst", split.banner, list_table(
        f"Register groups that make {100 * REGISTER_SHARE:.0f}% of register power, {split.corner}",
        ["unit", "group", "flops", "clock", "load rate", "mW", "share"], rows, notes))

    # clock network by tree and level
    level, sinks, clock_pins = clock_tree(group, netlist, sources)
    rows = []
    for tree in DOMAINS:
        cells = [name for name, (kind, domain) in group.items() if kind == "clock" and domain == tree]
        total = sum(milliwatts[name] for name in cells)
        need(abs(total - split.cells["clock", tree]) < 1e-6, f"the {tree} tree does not add up to its clock network in the split")
        inner = sorted({level[name] for name in cells if name not in sinks})
        for depth in inner:
            members = [name for name in cells if name not in sinks and level[name] == depth]
            power = sum(milliwatts[name] for name in members)
            rows.append([f"``{tree}``", f"{depth}", f"{len(members)}", "", f"{power:.3f}", f"{100 * power / total:.1f}%"])
        leaves = [name for name in cells if name in sinks]
        if leaves:
            depths = sorted({level[name] for name in leaves})
            where = f"{depths[0]}" if len(depths) == 1 else f"{depths[0]} to {depths[-1]}"
            power = sum(milliwatts[name] for name in leaves)
            rows.append([f"``{tree}``", f"leaves ({where})", f"{len(leaves)}", f"{sum(sinks[name] for name in leaves)}",
                         f"{power:.3f}", f"{100 * power / total:.1f}%"])
        rows.append([f"``{tree}``", "whole tree", f"{len(cells)}", f"{sum(sinks.get(name, 0) for name in cells)}", f"{total:.3f}",
                     "100.0%" if cells else ""])
    all_clock = sum(split.cells["clock", tree] for tree in DOMAINS)
    rows.append(["all", "", f"{len(level)}", f"{len(clock_pins)}", f"{all_clock:.3f}", ""])

    # clock gates, told from buffers by their enable
    inputs = {}
    for pins in netlist.loads.values():
        for instance, pin in pins:
            if group.get(instance, ("",))[0] == "clock":
                inputs.setdefault(instance, set()).add(pin)
    gates = {}
    for name in sorted(inputs):
        if len(inputs[name]) > 1:
            gates.setdefault(fold(name), []).append(name)

    def gate_place(name, members):
        trees = ", ".join(f"``{tree}``" for tree in sorted({group[member][1] for member in members}, key=DOMAINS.index))
        depths = sorted({level[member] for member in members})
        depth = f"level {depths[0]}" if len(depths) == 1 else f"levels {depths[0]} to {depths[-1]}"
        leaves = sum(member in sinks for member in members)
        if len(members) == 1:
            return f"``{name}`` ({trees}, {depth}{', a leaf' if leaves else ''})"
        kind = "" if not leaves else ", all leaves" if leaves == len(members) else f", {leaves} of them leaves"
        return f"``{name}`` ({len(members)} on {trees}, {depth}{kind})"

    places = [gate_place(name, members) for name, members in gates.items()]
    listed = places[0] if len(places) == 1 else ", ".join(places[:-1]) + " and " + places[-1]
    notes = ["The level of a cell is the number of buffers, inverters and clock gates on its path from the clock "
             "port, itself included, so the ``sym`` and ``upd`` trees begin below the ``smp`` cells that feed "
             "their gates. A leaf drives register or SRAM clock pins, and the leaves are counted apart from "
             "the levels. The power is the cells' own, with the switching of the nets that they drive, which "
             "includes the clock pins' capacitance. The registers' internal power at each edge is in the "
             "register groups.",
             "A clock gate counts to the clock network of the tree that its output carries, at its level like a "
             "buffer, and not to the registers or logic of its unit. A gate that drives register or SRAM clock "
             f"pins is a leaf. The gates here are {listed}." if places else "This netlist has no clock gate."]

    # Before the tree is built a clock port drives its clock pins by one net,
    # whose switching the timer charges to no cell.
    direct = {}
    for clock, source in sources:
        if "/" not in source:
            direct[clock] = sum((instance, pin) in clock_pins for instance, pin in netlist.loads.get(netlist.ports[source], []))
    direct = {clock: count for clock, count in direct.items() if count}
    if direct:
        counts = " and ".join(f"{count} on ``{clock}``" for clock, count in direct.items())
        notes.append(f"Clock pins driven straight from a clock port ({counts}) are counted in the last row only. "
                     "The switching of such a port's net is charged to no cell, so it is missing from the clock network.")
    write_rst(folder / "clock_levels.rst", split.banner, list_table(
        f"Clock network power by tree and level, {split.corner}",
        ["tree", "level", "cells", "clock pins driven", "mW", "share of tree"], rows, notes))

    # logic with the most switching
    feeds = logic_feeds(group, netlist, clock_pins)
    logic = {}
    for name, (kind, _) in group.items():
        if kind != "logic":
            continue
        internal, switching, _, total = parts[name]
        entry = logic.setdefault(feed_name(feeds[name]), [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += switching * 1e3
        entry[2] += internal * 1e3
        entry[3] += total * 1e3
    logic_mw = sum(split.cells["logic", domain] for domain in DOMAINS + ("shared",))
    need(abs(sum(entry[3] for entry in logic.values()) - logic_mw) < 1e-6, "the logic groups do not add up to the logic of the split")
    ranked = sorted(logic.items(), key=lambda item: -item[1][1])

    def logic_row(unit, name, entries):
        return [unit, name, f"{sum(entry[0] for entry in entries)}"] + [f"{sum(entry[index] for entry in entries):.3f}" for index in (1, 2, 3)]

    rows = [logic_row(unit, f"``{name}``" if unit not in ("", "shared") else name, [entry]) for (unit, name), entry in ranked[:LOGIC_ROWS]]
    if len(ranked) > LOGIC_ROWS:
        rows.append(logic_row("", f"other groups ({len(ranked) - LOGIC_ROWS})", [entry for _, entry in ranked[LOGIC_ROWS:]]))
    rows.append(logic_row("", "all logic", [entry for _, entry in ranked]))
    write_rst(folder / "logic.rst", split.banner, list_table(
        f"The {LOGIC_ROWS} logic groups with the most switching power, {split.corner}",
        ["unit", "feeds", "cells", "switching (mW)", "internal (mW)", "total (mW)"], rows,
        ["A combinational cell belongs to the register groups that its output reaches through other logic, "
         "an SRAM's or clock gate's inputs counting as a group of their own. A cell that reaches groups of "
         "one unit only is named by their common prefix (``u_filter.product_*``), and one that reaches "
         "several units is shared.",
         "The activity comes from a simulation without cell delays, so the power check counts no glitches. "
         "The switching of deep arithmetic (multipliers and adder trees) is therefore a lower bound."]))

    # power by unit
    columns = ("registers", "logic", "clock", "srams")
    units = {}
    above = 0.0
    other = 0.0
    for name, (cell, _) in split.ours.items():
        kind = group.get(name, ("other",))[0]
        if kind in ("register", "macro"):
            entry = units.setdefault(unit_of(fold(name)), dict.fromkeys(columns, 0.0))
            if kind == "register":
                entry["registers"] += milliwatts[name]
            else:
                entry["srams"] += milliwatts[name] + float(split.stated.get(cell, 0.0))
        elif kind == "logic":
            reached = {"ports" if target == "output ports" else unit_of(target) for target in feeds[name]}
            unit = reached.pop() if len(reached) == 1 else "shared"
            units.setdefault(unit, dict.fromkeys(columns, 0.0))["logic"] += milliwatts[name]
        elif kind == "clock":
            pins = [load for net in netlist.outputs.get(name, []) for load in netlist.loads.get(net, []) if load in clock_pins]
            for instance, _ in pins:
                units.setdefault(unit_of(fold(instance)), dict.fromkeys(columns, 0.0))["clock"] += milliwatts[name] / len(pins)
            if not pins:
                above += milliwatts[name]
        else:
            other += milliwatts[name]

    # The clock unit and the scan lockup latches are too small for rows of their own.
    shared_logic = units.pop("shared", {"logic": 0.0})["logic"]
    merged = {}
    for unit, entry in units.items():
        label = {"spare": "spare cells", "scan": "``u_clocks`` and scan lockup latches", "u_clocks": "``u_clocks`` and scan lockup latches",
                 "ports": "logic that reaches output ports only"}.get(unit, f"``{unit}``")
        target = merged.setdefault(label, dict.fromkeys(columns, 0.0))
        for column in columns:
            target[column] += entry[column]
    rows = []
    for label, entry in sorted(merged.items(), key=lambda item: -sum(item[1].values())):
        rows.append([label, entry["registers"], entry["logic"], entry["clock"], entry["srams"] or "", sum(entry.values())])
    rows.append(["shared logic", "", shared_logic, "", "", shared_logic])
    rows.append(["clock tree above the leaves", "", "", above, "", above])
    rows.append(["other cells", "", "", "", "", other])
    sums = [sum(row[index] for row in rows if row[index] != "") for index in range(1, 6)]
    rows.append(["total", *sums])
    need(abs(sums[4] - split.total) < 1e-6, f"the units add up to {sums[4]:.6f} mW, and the split to {split.total:.6f} mW")
    need(abs(sums[0] - register_mw) < 1e-6 and abs(sums[1] - logic_mw) < 1e-6 and abs(sums[2] - all_clock) < 1e-6,
         "the units' registers, logic or clock network do not add up to the split's")
    table = [[row[0]] + [f"{value:.3f}" if value != "" else "" for value in row[1:]] + [f"{100 * row[5] / sums[4]:.1f}%"]
             for row in rows]
    write_rst(folder / "units.rst", split.banner, list_table(
        f"Workload power by unit, {split.corner} (mW)",
        ["unit", "registers", "logic", "clock leaves", "SRAMs", "total", "share"], table,
        ["Each register and SRAM counts to its unit, an SRAM with its stated figure. A logic cell counts to the "
         "unit whose registers its output reaches through other logic, an SRAM's or clock gate's inputs "
         "counting to the unit of the SRAM or gate, and to shared logic where it reaches more than one unit "
         "or none. A clock leaf is shared among the units of the clock pins that it drives by their number. "
         "The cells above the leaves, clock gates among them, stand on a row of their own in the same column, "
         "so the column adds up to the clock network of the split. Each entry is rounded on its own, so a "
         "column can differ from its total in the last digit."]))

    # SRAM clock pins and accesses
    energy = {}
    for lib in ("macro0.lib", "macro1.lib"):
        energy.update(read_clock_energy(signoff / "power" / lib))
    rows = []
    charges = {}
    totals = {}
    gated = False
    macros = sorted((name for name, (kind, _) in group.items() if kind == "macro"), key=lambda name: (DOMAINS.index(group[name][1]), name))
    for name in macros:
        cell = split.ours[name][0]
        need(cell in energy and energy[cell], f"sign-off's SRAM views give no clock pin power for {cell}")
        clock_edges = []
        clock_mw = 0.0
        for pin, conditions in sorted(energy[cell].items()):
            toggles = activity.get(f"{name}.{pin}")
            need(toggles is not None, f"no activity at {name}/{pin}")
            clock_edges.append(toggles[0] / 2)
            charges.setdefault(cell, set()).update((rise, fall) for _, rise, fall in conditions)
            if clock_mw is not None and len({(rise, fall) for _, rise, fall in conditions}) == 1:
                clock_mw += toggles[0] / 2 * sum(conditions[0][1:]) * 1e3
            else:
                clock_mw = None
        # A select is taken at the edges of the macro's clock, which a gated
        # clock pin no longer shows.
        selected = []
        for pin in ("csb0", "csb1"):
            select = activity.get(f"{name}.{pin}")
            need(select is not None, f"no activity at {name}/{pin}")
            selected.append((1 - select[1]) * edges[group[name][1]])
        gated = gated or any(value != edges[group[name][1]] for value in clock_edges)
        shares = [f"{100 * accesses / edge_rate:.1f}%" if edge_rate else "" for accesses, edge_rate in zip(selected, clock_edges)]
        internal = parts[name][0] * 1e3
        pins = f"{clock_edges[0] / 1e6:.3f}" if len(set(clock_edges)) == 1 else " / ".join(f"{value / 1e6:.3f}" for value in clock_edges)
        rows.append([f"``{name}``", f"``{group[name][1]}``", pins,
                     f"{selected[0] / 1e6:.3f}", shares[0], f"{selected[1] / 1e6:.3f}", shares[1],
                     f"{internal:.3f}", "" if clock_mw is None else f"{clock_mw:.3f}"])
        total = totals.setdefault(cell, [0, 0.0, 0.0])
        total[0] += 1
        total[1] += internal
        total[2] = None if clock_mw is None or total[2] is None else total[2] + clock_mw
    for cell, (count, internal, clock_mw) in totals.items():
        rows.append([f"{MACRO_NAMES.get(cell, cell)} ({count})", "", "", "", "", "", "", f"{internal:.3f}",
                     "" if clock_mw is None else f"{clock_mw:.3f}"])
    uniform = all(len(values) == 1 for values in charges.values())
    if uniform:
        each = ", ".join(f"{1e12 * sum(next(iter(values))) / 2:.3f} pJ a clock transition for the {MACRO_NAMES.get(cell, cell)}"
                         for cell, values in charges.items())
        charge = ("The macros' Liberty charges the same internal energy on every edge of a clock pin whether or not "
                  f"its port is selected ({each}), so their internal power follows the clock pins and not the accesses.")
    else:
        charge = "The macros' Liberty charges a clock pin's edges differently by the state of its port's selects."
    stated = ", ".join(f"{split.stated.get(cell, 0.0)} mW for each of the {MACRO_NAMES.get(cell, cell)}" for cell in totals)
    write_rst(folder / "srams.rst", split.banner, list_table(
        f"SRAM clock pins, accesses and Liberty internal power, {split.corner}",
        ["macro", "clock", "clock edges (MHz)", "writes (csb0 low, MHz)", "of the edges",
         "reads (csb1 low, MHz)", "of the edges", "internal, Liberty (mW)", "of it, clock pins (mW)"], rows,
        ["The clock edges are the rising edges a microsecond at each clock pin. A write or read is an edge "
         "of the macro's clock with its port's chip select low, from the share of the workload that the select "
         "spends low, so the share of a gated pin's edges that are accesses is near 100%." if gated else
         "The clock edges are the rising edges a microsecond at each clock pin, and a write or read is an "
         "edge of that pin with its port's chip select low, from the share of the workload that the select "
         "spends low.",
         charge,
         f"The split adds a stated figure that does not depend on the activity: {stated}."]))

    print()
    print(f"register groups: {len(registers)}, of which {shown} make {100 * REGISTER_SHARE:.0f}% of {register_mw:.3f} mW")
    for tree in DOMAINS:
        print(f"clock tree {tree}: {split.cells['clock', tree]:.3f} mW, "
              f"{max((level[name] for name, (kind, domain) in group.items() if kind == 'clock' and domain == tree), default=0)} levels")
    print(f"logic groups: {len(logic)}, {logic_mw:.3f} mW")
    print(f"SRAMs: {len(macros)}; details in {', '.join(DETAILS)}")


if __name__ == "__main__":
    sys.exit(main())
