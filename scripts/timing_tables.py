#!/usr/bin/env python3
"""Write the timing and clock tables of pcc from the sessions of make timing-tables."""
import argparse
import csv
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
NAME = r"\S+"
CHECKS = ("setup", "hold")
FAMILY = ("smp", "sym", "upd")
CLOCKS = FAMILY + ("ring",)
CROSSINGS = {"sym": (("smp", "sym"), ("sym", "smp")), "upd": (("smp", "upd"), ("upd", "smp"))}


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def lines_of(path):
    need(path.is_file(), f"{path} is missing")
    return path.read_text(errors="replace").splitlines()


# Lines of a session log that we read, each with the one form it may take
SESSION_LINES = {
    "CUTS": re.compile(rf"CUTS( \w+ {NUMBER})+"),
    "CLOCK": re.compile(rf"CLOCK (?P<clock>\w+) period (?P<period>{NUMBER}) sources (?P<source>{NAME}) registers (?P<registers>\d+)"),
    "WORST": re.compile(rf"WORST (?P<mode>\w+) (?P<corner>\w+) (?P<check>setup|hold) slack (?P<slack>{NUMBER}) "
                        rf"start (?P<start>{NAME}) end (?P<end>{NAME}) launch (?P<launch>\w+) capture (?P<capture>\w+)"),
    "SLACK": re.compile(rf"SLACK (?P<mode>\w+) (?P<corner>\w+) (?P<check>setup|hold) wns (?P<wns>{NUMBER}) "
                        rf"tns (?P<tns>{NUMBER}) failing (?P<failing>\d+)"),
    "worst slack": re.compile(rf"worst slack (?P<side>max|min) (?P<slack>{NUMBER})"),
    "tns": re.compile(rf"tns (?P<side>max|min) (?P<tns>{NUMBER})"),
    "TIMING DONE": re.compile(r"TIMING DONE (?P<mode>\w+) (?P<corner>\w+)"),
}


def read_session(path):
    """Figures of one mode at one corner. Every line we read must take its form."""
    found = {"clocks": {}, "worst": {}, "slack": {}, "timer": {}, "done": None, "lines": {}}
    for line in lines_of(path):
        if line.startswith(("FAIL", "[ERROR")):
            raise Unreadable(f"{path}: the session failed: {line}")
        prefix = next((key for key in SESSION_LINES if line.startswith(key + " ")), None)
        if prefix is None:
            continue
        match = SESSION_LINES[prefix].fullmatch(line)
        need(match, f"{path}: line not understood: {line}")
        if prefix in ("WORST", "SLACK"):
            found["lines"][prefix, match["check"]] = line
        if prefix == "CLOCK":
            found["clocks"][match["clock"]] = match.groupdict()
        elif prefix == "WORST":
            found["worst"][match["check"]] = match.groupdict()
        elif prefix == "SLACK":
            found["slack"][match["check"]] = match.groupdict()
        elif prefix == "worst slack":
            found["timer"][match["side"]] = float(match["slack"])
        elif prefix == "tns":
            found["timer"]["tns", match["side"]] = float(match["tns"])
        elif prefix == "TIMING DONE":
            found["done"] = (match["mode"], match["corner"])
    need(found["done"], f"{path}: the session did not finish (no TIMING DONE line)")
    for clock in CLOCKS:
        need(clock in found["clocks"], f"{path}: no CLOCK line for {clock}")
    for check, side in zip(CHECKS, ("max", "min")):
        need(check in found["worst"], f"{path}: no WORST line for {check}")
        need(check in found["slack"], f"{path}: no SLACK line for {check}")
        need(side in found["timer"], f"{path}: no worst slack {side} line from the timer")
        ours, timer = float(found["slack"][check]["wns"]), found["timer"][side]
        need(abs(ours - timer) < 1e-3, f"{path}: {check} worst slack {ours} differs from the timer's {timer}")
        need(("tns", side) in found["timer"], f"{path}: no tns {side} line from the timer")
        ours, timer = float(found["slack"][check]["tns"]), found["timer"]["tns", side]
        need(abs(ours - timer) < 1e-3 * max(1.0, abs(ours)), f"{path}: {check} TNS {ours} differs from the timer's {timer}")
    return found


def read_path_report(path, slack):
    """Heading and slack of the first path, which must be the worst."""
    lines = [line for line in lines_of(path) if not line.startswith("[WARNING")]
    heading = {}
    for line in lines:
        if match := re.fullmatch(r"(Startpoint|Endpoint|Path Group|Path Type): (.*)", line):
            heading.setdefault(match[1], line)
        elif match := re.fullmatch(rf"\s+({NUMBER})\s+slack \((MET|VIOLATED)\)", line):
            heading["slack"] = line.strip()
            need(abs(float(match[1]) - float(slack)) < 1.5e-3, f"{path}: first path's slack {match[1]} is not the worst, {slack}")
            break
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type", "slack"):
        need(key in heading, f"{path}: no {key} line in the first path")
    return heading


DERATES = [
    re.compile(r"set_timing_derate -early 0\.9500"),
    re.compile(r"set_timing_derate -late 1\.0500"),
]
SRAM_DERATES = [
    re.compile(r"set_timing_derate -cell_delay -early 0\.9000 \[get_lib_cells \{\S+/(sky130_sram_\w+)\}\]"),
    re.compile(r"set_timing_derate -cell_delay -late 1\.1000 \[get_lib_cells \{\S+/(sky130_sram_\w+)\}\]"),
]


def check_derates(path):
    """The constraints as the timer holds them: 5% on every delay, 10% on each SRAM."""
    lines = [line.strip() for line in lines_of(path)]
    derates = [line for line in lines if line.startswith("set_timing_derate")]
    for pattern in DERATES:
        need(any(pattern.fullmatch(line) for line in derates), f"{path}: no line matches {pattern.pattern}")
    for pattern in SRAM_DERATES:
        macros = {match[1] for line in derates if (match := pattern.fullmatch(line))}
        need(len(macros) == 2, f"{path}: the SRAM derate {pattern.pattern} covers {sorted(macros)}")
    known = DERATES + SRAM_DERATES
    for line in derates:
        need(any(pattern.fullmatch(line) for pattern in known), f"{path}: derate not understood: {line}")
    return derates


def read_endpoints(path, failing):
    rows = list(csv.reader(path.open(), delimiter="\t")) if path.is_file() else []
    need(rows and rows[0] == ["check", "list", "endpoint", "startpoint", "launch_clock", "capture_clock", "slack_ns"],
         f"{path}: missing or without its heading")
    counts = {(check, kind): 0 for check in CHECKS for kind in ("failing", "worst20")}
    for row in rows[1:]:
        need(len(row) == 7 and (row[0], row[1]) in counts and re.fullmatch(NUMBER, row[6]), f"{path}: row not understood: {row}")
        counts[row[0], row[1]] += 1
    for check in CHECKS:
        need(counts[check, "failing"] == failing[check], f"{path}: {counts[check, 'failing']} failing {check} rows, "
             f"the log says {failing[check]}")
        need(counts[check, "worst20"] > 0, f"{path}: no worst {check} endpoints")


CLOCK_REGISTERS = re.compile(rf"  (?P<clock>\w+)\s+(?P<count>\d+) registers, latency (?P<low>{NUMBER}) to (?P<high>{NUMBER}) ns "
                             rf"\(latest (?P<late>{NAME}), earliest (?P<early>{NAME})\)")
CLOCK_CROSSING = re.compile(rf"  (?P<launch>\w+)\s+to (?P<capture>\w+)\s+(?P<ends>\d+) endpoints, "
                            rf"launch latency (?P<launch_low>{NUMBER}) to (?P<launch_high>{NUMBER}) ns, "
                            rf"capture latency (?P<capture_low>{NUMBER}) to (?P<capture_high>{NUMBER}) ns, "
                            rf"spread (?P<spread>{NUMBER}) ns \((?P<from>{NAME}) to (?P<to>{NAME})\)")
CLOCK_NO_PAIR = re.compile(r"  (?P<launch>\w+)\s+to (?P<capture>\w+)\s+no register pair")
CLOCK_TARGET = re.compile(rf"(?P<status>PASS|FAIL) clocks_(?P<key>insertion|skew|spread) (?P<corner>\w+) (?P<what>\w+(?: to \w+)?): "
                          rf"(?P<value>{NUMBER}) ns (?:at|from) \S+(?: to \S+)? \(target {NUMBER} ns\)")
CLOCK_VERDICT = re.compile(r"CLOCK TARGETS (?P<verdict>PASS|FAIL) at (?P<corner>\w+)(?: .*)?")


def read_clock_log(path, corner):
    """The clock script's registers by clock, crossings and verdict at one corner."""
    found = {"registers": {}, "crossings": {}, "targets": [], "verdict": None, "excerpt": []}
    within = False
    for line in lines_of(path):
        if line.startswith("FAIL run:"):
            raise Unreadable(f"{path}: the clock script failed: {line}")
        if line.startswith("[ERROR"):
            raise Unreadable(f"{path}: {line}")
        if line == "Registers by clock:":
            within = True
            found["excerpt"].append(line)
            continue
        if line.startswith(("PASS ", "FAIL ")):
            within = False
            match = CLOCK_TARGET.fullmatch(line)
            need(match and match["corner"] == corner, f"{path}: line not understood: {line}")
            found["targets"].append(line)
            found[match["key"], match["what"]] = float(match["value"])
        elif line.startswith("CLOCK TARGETS"):
            match = CLOCK_VERDICT.fullmatch(line)
            need(match and match["corner"] == corner, f"{path}: line not understood: {line}")
            found["verdict"] = line
        elif within and line.startswith("  "):
            if match := CLOCK_REGISTERS.fullmatch(line):
                found["registers"][match["clock"]] = match.groupdict()
            elif match := CLOCK_CROSSING.fullmatch(line):
                found["crossings"][match["launch"], match["capture"]] = match.groupdict()
            elif match := CLOCK_NO_PAIR.fullmatch(line):
                found["crossings"][match["launch"], match["capture"]] = None
            else:
                raise Unreadable(f"{path}: line not understood: {line}")
            found["excerpt"].append(line)
    need(found["verdict"], f"{path}: the clock script did not finish (no CLOCK TARGETS line)")
    for clock in CLOCKS:
        need(clock in found["registers"], f"{path}: no register line for {clock}")
    for clock in FAMILY:
        row = found["registers"][clock]
        for key, value in (("insertion", float(row["high"])), ("skew", float(row["high"]) - float(row["low"]))):
            need((key, clock) in found, f"{path}: no clocks_{key} line for {clock}")
            need(abs(found[key, clock] - value) < 2.5e-3, f"{path}: clocks_{key} of {clock} is {found[key, clock]}, "
                 f"the register line gives {value:.3f}")
    for clock, pairs in CROSSINGS.items():
        for pair in pairs:
            need(pair in found["crossings"], f"{path}: no line for the crossing {pair[0]} to {pair[1]}")
        need(any(found["crossings"][pair] for pair in pairs), f"{path}: no register pair between smp and {clock}")
    return found


def crossing_latency(found, divided):
    """Smallest and largest arrival of smp and of the divided clock at the registers on either side of their crossings."""
    sides = {"smp": [], divided: []}
    for launch, capture in CROSSINGS[divided]:
        row = found["crossings"][launch, capture]
        if row:
            sides[launch] += [float(row["launch_low"]), float(row["launch_high"])]
            sides[capture] += [float(row["capture_low"]), float(row["capture_high"])]
    return {clock: (min(times), max(times)) for clock, times in sides.items()}


def read_register_table(path):
    rows = list(csv.reader(path.open(), delimiter="\t")) if path.is_file() else []
    need(rows and rows[0] == ["register_clock_pin", "clock", "latency_ns", "role", "crossing"], f"{path}: missing or without its heading")
    table = {}
    for row in rows[1:]:
        need(len(row) == 5 and row[1] in FAMILY and re.fullmatch(NUMBER, row[2]), f"{path}: row not understood: {row}")
        table[row[0]] = (row[1], row[2])
    need(table, f"{path}: no crossing register")
    return table


def list_table(title, heading, rows, widths):
    text = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [heading] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}".rstrip() for cell in row[1:]]
    return text + [""]


def plain_table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heading] + rows]


def ns(value):
    return f"{float(value):.3f}"


def span(pair):
    return f"{pair[0]:.3f} to {pair[1]:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", type=Path)
    parser.add_argument("--modes", nargs="+", default=[])
    parser.add_argument("--corners", nargs="+", default=[])
    parser.add_argument("--log", type=Path, help="read one session log and print its figures")
    args = parser.parse_args()
    try:
        if args.log:
            found = read_session(args.log)
            for check in CHECKS:
                print(found["lines"]["SLACK", check])
            return 0
        need(args.folder and args.modes and args.corners, "name the folder, the modes and the corners")
        write_tables(args.folder, args.modes, args.corners)
    except (Unreadable, OSError) as error:
        print(f"timing-tables: {error}")
        return 1
    return 0


def write_tables(folder, modes, corners):
    timing_rows, excerpt, derates = [], [], {}
    for mode in modes:
        for corner in corners:
            stem = folder / f"{mode}_{corner}"
            found = read_session(stem.with_suffix(".log"))
            need(found["done"] == (mode, corner), f"{stem}.log: the session timed {found['done']}")
            derates[mode, corner] = check_derates(stem.with_suffix(".sdc"))
            read_endpoints(Path(f"{stem}_endpoints.tsv"), {check: int(found["slack"][check]["failing"]) for check in CHECKS})
            excerpt.append(f"== {mode} at {corner}")
            for check in CHECKS:
                slack, worst = found["slack"][check], found["worst"][check]
                heading = read_path_report(Path(f"{stem}.{check}.rpt"), worst["slack"])
                timing_rows.append([mode, corner, check, ns(slack["wns"]), ns(slack["tns"]), slack["failing"],
                                    f"``{worst['start']}`` to ``{worst['end']}``", f"{worst['launch']} to {worst['capture']}"])
                excerpt += [found["lines"]["SLACK", check], found["lines"]["WORST", check],
                            *[heading[key] for key in ("Startpoint", "Endpoint", "Path Group", "Path Type")],
                            f"  {heading['slack']}"]
            excerpt.append("")

    clock_rows, registers = [], {}
    for corner in corners:
        found = read_clock_log(folder / f"clocks_{corner}.log", corner)
        latency = {divided: crossing_latency(found, divided) for divided in CROSSINGS}
        for clock in CLOCKS:
            # The clock script states insertion and skew of smp, sym and upd
            # itself. For ring they come from its latency range.
            row = found["registers"][clock]
            low, high = float(row["low"]), float(row["high"])
            insertion, skew = found.get(("insertion", clock), high), found.get(("skew", clock), high - low)
            at_sym = span(latency["sym"][clock]) if clock in latency["sym"] else ""
            at_upd = span(latency["upd"][clock]) if clock in latency["upd"] else ""
            clock_rows.append([corner, clock, row["count"], f"{insertion:.3f}", f"{skew:.3f}", at_sym, at_upd])
        excerpt += [f"== clocks at {corner}", *found["excerpt"], *found["targets"], found["verdict"], ""]
        for pin, (clock, time) in read_register_table(folder / f"clocks_{corner}.tsv").items():
            registers.setdefault(pin, {"clock": clock})[corner] = time

    # every crossing register's arrival at each corner
    with (folder / "crossing_registers.tsv").open("w") as table:
        table.write("\t".join(["register_clock_pin", "clock"] + [f"latency_{corner}_ns" for corner in corners]) + "\n")
        for pin in sorted(registers):
            table.write("\t".join([pin, registers[pin]["clock"]] + [registers[pin].get(corner, "") for corner in corners]) + "\n")

    timing_heading = ["mode", "corner", "check", "WNS (ns)", "TNS (ns)", "failing endpoints", "worst path",
                      "launch and capture clock"]
    clock_heading = ["corner", "clock", "register and SRAM clock pins", "insertion (ns)", "skew (ns)",
                     "latency at smp and sym crossing registers (ns)", "latency at smp and upd crossing registers (ns)"]
    text = [".. Generated by make timing-tables from the final layout. Do not edit.", ""]
    text += list_table("Timing of the final layout by mode and corner", timing_heading, timing_rows, [6, 10, 5, 7, 7, 7, 40, 8])
    text += list_table("Clock arrivals of the final layout by corner", clock_heading, clock_rows, [10, 5, 7, 8, 7, 14, 14])
    kinds = {tuple(lines) for lines in derates.values()}
    need(len(kinds) == 1, f"the sessions hold different derates: {sorted(kinds)}")
    heading = [f"== derates as the timer holds them (write_sdc), the same in all {len(derates)} sessions", *kinds.pop(), ""]
    (folder / "excerpt.txt").write_text("\n".join(heading + excerpt))
    (folder / "tables.rst").write_text("\n".join(text))
    print("\n".join(plain_table(timing_heading, [[cell.replace("``", "") for cell in row] for row in timing_rows])))
    print()
    print("\n".join(plain_table(clock_heading, clock_rows)))
    print(f"\n{len(registers)} crossing registers in {folder / 'crossing_registers.tsv'}")


if __name__ == "__main__":
    sys.exit(main())
