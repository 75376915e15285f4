#!/usr/bin/env python3
"""Split the workload power of pcc by clock domain and SRAM macro, and compare it with sign-off's."""
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

DOMAINS = ("smp", "sym", "upd", "ring")
KINDS = ("register", "clock", "logic")
MACRO_NAMES = {"sky130_sram_1kbyte_1rw1r_8x1024_8": "history SRAMs", "sky130_sram_1kbyte_1rw1r_32x256_8": "coefficient SRAMs"}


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


def read_power(path):
    """{instance: (cell, watts)} of a power session."""
    found = {}
    for name, cell, *watts in read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            values = [float(value) for value in watts]
        except ValueError:
            raise Unreadable(f"{path}: row not understood: {name} {cell} {watts}")
        need(abs(sum(values[:3]) - values[3]) <= 1e-6 * max(1e-9, abs(values[3])), f"{path}: the parts of {name} do not add up")
        found[name] = (cell, values[3])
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
    args = parser.parse_args()
    try:
        write_split(args.folder, args.signoff, args.limits)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"power-split: {error}")
        return 1
    return 0


def write_split(folder, signoff, limits):
    finished(folder / "domains.log", "domains")
    finished(folder / "power.log", "power")
    group = {name: (kind, domain) for name, kind, domain in read_table(folder / "domains.tsv", ["instance", "kind", "domain"])}
    ours = read_power(folder / "instances.tsv")
    theirs = read_power(signoff / "power" / "instances.tsv")
    need(ours.keys() == theirs.keys(), f"the sessions name different instances ({len(ours)} here, {len(theirs)} in sign-off's)")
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
    worst = max(ours, key=lambda name: abs(ours[name][1] - theirs[name][1]))
    apart = sum(ours[name][1] != theirs[name][1] for name in ours)
    comparison = [
        ["timer, all instances", timer_ours, timer_theirs],
        ["stated SRAM power", stated_total, report["figures"]["power_mw"] - timer_theirs],
        ["total", total, report["figures"]["power_mw"]],
    ]

    def cell(value):
        return f"{value:.3f}" if isinstance(value, float) else value

    heading = ["domain or part", "registers (mW)", "clock network (mW)", "logic (mW)", "total (mW)", "share"]
    text = [".. Generated by make power-split from sign-off's power inputs. Do not edit.", "",
            ".. list-table:: Workload power by clock domain and SRAM macro, typical corner", "   :header-rows: 1", ""]
    for index, row in enumerate([heading] + rows):
        values = row if index == 0 else [cell(value) for value in row] + [f"{100 * row[4] / total:.1f}%"]
        text.append(f"   * - {values[0]}")
        text += [f"     - {value}".rstrip() for value in values[1:]]
    text += ["", ".. list-table:: Against sign-off's power check (mW)", "   :header-rows: 1", "",
             "   * - part", "     - here", "     - sign-off", "     - difference"]
    for name, here, there in comparison:
        text += [f"   * - {name}", f"     - {here:.3f}", f"     - {there:.3f}", f"     - {here - there:+.3f}"]
    text.append("")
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
    if apart:
        print(f"{apart} of {len(ours)} instances differ from sign-off's, by up to "
              f"{1e3 * (ours[worst][1] - theirs[worst][1]):+.3g} mW at {worst}")
    else:
        print(f"each of the {len(ours)} instances draws exactly the power of sign-off's table")


if __name__ == "__main__":
    sys.exit(main())
