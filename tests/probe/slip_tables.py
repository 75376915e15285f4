#!/usr/bin/env python3
"""Tables of the slip probe's results from the testbench logs of test=slips."""

import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|nan|inf)"
LEVEL = rf"{NUMBER}|exact"

HEADER = re.compile(r"^\S+ ns cycle \d+: test slips, seed (\d+),")
BENCH = re.compile(r"^BENCH (PASS|FAIL: \d+ errors in test \w+)$")
SLIP = re.compile(
    rf"^slip-cause: slip (\d+) in cycle (\d+), (\w+ from \w+): residual ([-+]\d+), error ({NUMBER}), "
    rf"taps ({NUMBER}), interpolation ({NUMBER}), fraction ({NUMBER}), carrier ({NUMBER}), "
    rf"rounding ({NUMBER}), without the gap ({NUMBER}), table (\d), row (\d+), offset ({NUMBER}) from (\d+), "
    rf"fraction error ({NUMBER})$")
WINDOW = re.compile(
    rf"^slip-cause: window (\d+) after slip (\d+), (\w+ from \w+): (\d+) residuals, total ({LEVEL}), "
    rf"taps ({LEVEL}), interpolation ({LEVEL}), fraction ({LEVEL}), carrier ({LEVEL}), "
    rf"rounding ({LEVEL}) dB below the echo, fraction error ({NUMBER}) mean, ({NUMBER}) RMS, "
    rf"offset ({NUMBER}) from (\d+) \(({NUMBER}) before the slip\)$")
ECHO = re.compile(rf"^slip-cause: echo RMS ({NUMBER}) over (\d+) steady residuals$")
VERDICT = re.compile(r"^slip-cause: (PASS|FAIL), .*$")


def read_log(path):
    run = {"path": path, "seed": None, "bench": None, "slips": [], "windows": [], "echo": None,
           "verdict": None, "problems": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        run["problems"].append(f"{path}: cannot be read ({error.strerror})")
        return run

    for line in lines:
        if match := HEADER.match(line):
            run["seed"] = int(match[1])
        elif match := BENCH.match(line):
            run["bench"] = line
        elif match := SLIP.match(line):
            run["slips"].append({
                "slip": int(match[1]), "name": match[3], "offset": match[4],
                "error": float(match[5]), "taps": float(match[6]), "interpolation": float(match[7]),
                "fraction": float(match[8]), "carrier": float(match[9]), "rounding": float(match[10]),
                "without_gap": float(match[11]), "table": int(match[12]), "row": int(match[13])})
        elif match := WINDOW.match(line):
            run["windows"].append({
                "slip": int(match[2]), "name": match[3], "count": int(match[4]),
                "parts": [match[k] for k in range(5, 11)],
                "mean": float(match[11]), "rms": float(match[12])})
        elif match := ECHO.match(line):
            run["echo"] = float(match[1])
        elif match := VERDICT.match(line):
            run["verdict"] = match[1]
            if match[1] == "FAIL":
                run["problems"].append(f"{path}: {line}")
        elif line.startswith("slip-cause: FAIL in cycle"):
            run["problems"].append(f"{path}: {line}")
        elif line.startswith("slip-cause"):
            run["problems"].append(f"{path}: line not understood: {line}")

    if run["seed"] is None:
        run["problems"].append(f"{path}: no test slips header with its seed")
    if run["verdict"] is None:
        run["problems"].append(f"{path}: no verdict of the probe, the run did not end")
    if run["echo"] is None or run["echo"] <= 0.0:
        run["problems"].append(f"{path}: no echo RMS amplitude")
    for window in run["windows"]:
        if window["count"] == 0:
            run["problems"].append(f"{path}: window after slip {window['slip']} has no residuals")
    if run["bench"] is None:
        run["problems"].append(f"{path}: no closing line of the testbench")
    if not run["slips"] or not run["windows"]:
        run["problems"].append(f"{path}: no slip or no window was split")
    return run


def print_table(title, head, rows):
    widths = [max(len(row[k]) for row in [head] + rows) for k in range(len(head))]
    print(title)
    print()
    for number, row in enumerate([head] + rows):
        cells = [row[0].ljust(widths[0])] + [row[k].rjust(widths[k]) for k in range(1, len(row))]
        print("  ".join(cells).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths))
    print()


def main(paths):
    runs = [read_log(path) for path in paths]
    problems = [problem for run in runs for problem in run["problems"]]
    if problems:
        for problem in problems:
            print(problem)
        print(f"slip-cause: FAIL, {len(problems)} problem(s) in {len(paths)} log(s)")
        return 1

    rows = []
    for run in runs:
        echo = run["echo"]
        for slip in run["slips"]:
            if not slip["name"].startswith("advance"):
                continue
            label = f"{run['seed']}, {slip['name']} (slip {slip['slip']}, {slip['offset']})"
            parts = [slip[key] / echo for key in
                     ("error", "taps", "interpolation", "fraction", "carrier", "rounding", "without_gap")]
            rows.append([label] + [f"{value:.3f}" for value in parts] + [f"{slip['table']}, {slip['row']}"])
    print_table("Advance residuals, as fractions of the echo's RMS amplitude in the steady state",
                ["seed, slip", "error", "taps", "interpolation", "fraction", "carrier", "rounding",
                 "without the gap", "table, row"], rows)

    rows = []
    for run in runs:
        for window in run["windows"]:
            label = f"{run['seed']}, {window['name']} (slip {window['slip']})"
            if window["count"] != 2000:
                label += f", {window['count']} residuals"
            rows.append([label] + window["parts"]
                        + [f"{window['mean']:+.3f}, {window['rms']:.3f}"])
    print_table("Windows after a slip, in dB below the echo, with the fraction error taken as the estimate\n"
                "point less the sample's true delay",
                ["seed, window", "total", "taps", "interpolation", "fraction", "carrier", "rounding",
                 "fraction error (sample, mean and RMS)"], rows)

    for run in runs:
        print(f"seed {run['seed']}: echo RMS {run['echo']:.1f}, {run['bench']}")
    print(f"slip-cause: PASS, {len(runs)} seed(s)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: slip_tables.py LOG...")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
