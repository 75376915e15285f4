#!/usr/bin/env python3
"""Build each listed mutant of the RTL into the testbench and see a run fail."""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# A run of a mutant that takes longer than this many times its time on the
# unmutated design counts as hung. The floor keeps a busy machine from
# passing off a slow sub-second run as a hang.
HANG_FACTOR = 3.0
HANG_FLOOR_S = 10.0

CHECKER_FAILURE = re.compile(r"[\w-]+: FAIL\b.*")
UNIT_PASS = re.compile(r"^[\w-]+: PASS\b")


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ", 2)]
        if len(fields) != 3 or fields[2].count(" -> ") != 1:
            sys.exit(f"{path}:{number}: expected 'name | file | old text -> new text'")
        name, file, edit = fields
        old, new = (text.replace("\\n", "\n") for text in edit.split(" -> "))
        mutants.append({"name": name, "file": file, "old": old, "new": new})

    names = [mutant["name"] for mutant in mutants]
    for name in names:
        if names.count(name) > 1 or not name.replace("_", "").isalnum():
            sys.exit(f"{path}: mutant name '{name}' is repeated or not a plain word")
    return mutants


def copy_sources(source, design, tree):
    bench = design["bench"]
    paths = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
    shutil.rmtree(tree, ignore_errors=True)
    tree.mkdir(parents=True)
    shutil.copy2(source / "design.json", tree / "design.json")
    for top in sorted({Path(path).parts[0] for path in paths}):
        if (source / top).is_dir():
            shutil.copytree(source / top, tree / top)
        else:
            shutil.copy2(source / top, tree / top)


def apply_edit(tree, mutant):
    path = tree / mutant["file"]
    text = path.read_text()
    count = text.count(mutant["old"])
    if count != 1:
        return f"old text found {count} times in {mutant['file']}"
    path.write_text(text.replace(mutant["old"], mutant["new"]))
    return None


def build(folder, tree, design, models, checkers, template):
    sources = list(models) + [tree / path for path in design["files"] + design["bench"]["files"]] + list(checkers)
    command = template.replace("{sources}", " ".join(shlex.quote(str(path)) for path in sources))
    command = command.replace("{folder}", shlex.quote(str(folder / "obj")))
    shutil.rmtree(folder / "obj", ignore_errors=True)
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0 and (folder / "obj" / "bench").exists()


def judge(status, lines, limit):
    if status is None:
        return f"no end within {limit:.0f} s"
    failures = [line.strip() for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    if status != 0:
        # A checker bound into the design stops the run at its first failure,
        # which says more than the last line.
        reports = [match.group(0).strip() for match in map(CHECKER_FAILURE.search, lines) if match]
        if reports:
            return f"exit status {status}, {reports[0]}"
        last = next((line.strip() for line in reversed(lines) if line.strip()), "(no output)")
        return f"exit status {status}, last line: {last}"
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def finish(process, limit):
    try:
        return process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def run(folder, tree, run_name, plusargs, limit):
    log_path = folder / f"run.{run_name}.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(folder / "obj" / "bench")] + plusargs, cwd=tree, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        status = finish(process, limit)
    seconds = time.monotonic() - start
    lines = log_path.read_text(errors="replace").splitlines()
    return judge(status, lines, limit), seconds


def judge_unit(status, lines, limit):
    if status is None:
        return f"no end within {limit:.0f} s"
    reports = [match.group(0).strip() for match in map(CHECKER_FAILURE.search, lines) if match]
    if reports:
        return reports[0]
    if status != 0:
        last = next((line.strip() for line in reversed(lines) if line.strip()), "(no output)")
        return f"exit status {status}, last line: {last}"
    if not any(UNIT_PASS.match(line) for line in lines):
        return "no PASS line"
    return None


# The unit testbench is simulated from the design's files as they stand in
# the tree, so it needs no build of its own. The command writes its own log.
def run_unit(folder, tree, design, unit, template, limit):
    log_path = folder / "run.unit.log"
    sources = [tree / path for path in design["files"]] + [unit]
    command = template.replace("{sources}", " ".join(shlex.quote(str(path)) for path in sources))
    command = command.replace("{log}", shlex.quote(str(log_path)))
    start = time.monotonic()
    process = subprocess.Popen(command, shell=True, start_new_session=True)
    status = finish(process, limit)
    seconds = time.monotonic() - start
    lines = log_path.read_text(errors="replace").splitlines() if log_path.exists() else []
    return judge_unit(status, lines, limit), seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="mutant list, one 'name | file | old text -> new text' a line")
    parser.add_argument("--source", default=".", help="project folder whose sources are copied")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--checkers", nargs="*", default=[],
                        help="checkers bound into the design, built beside the testbench and never mutated")
    parser.add_argument("--unit", help="unit testbench, simulated on each copy before the testbench is built")
    parser.add_argument("--jobs", type=int, default=3, help="builds and runs at once")
    parser.add_argument("--only", help="comma-separated mutant names")
    args = parser.parse_args()

    template = os.environ.get("MUTANT_BUILD")
    if not template or "{sources}" not in template or "{folder}" not in template:
        sys.exit("MUTANT_BUILD must hold the testbench build command with {sources} and {folder}")
    unit_template = os.environ.get("MUTANT_UNIT")
    if args.unit and (not unit_template or "{sources}" not in unit_template or "{log}" not in unit_template):
        sys.exit("MUTANT_UNIT must hold the unit testbench's command with {sources} and {log}")

    source = Path(args.source).resolve()
    design = json.loads((source / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in design["bench"]["plusargs"]:
        plusargs = entry.split() + [f"+period_ns={period}"]
        runs.append((",".join(word.lstrip("+") for word in entry.split()), plusargs))

    mutants = read_mutants(args.list)
    if args.only:
        wanted = args.only.split(",")
        unknown = set(wanted) - {mutant["name"] for mutant in mutants}
        if unknown:
            sys.exit(f"not in {args.list}: {', '.join(sorted(unknown))}")
        mutants = [mutant for mutant in mutants if mutant["name"] in wanted]

    width = max(len(run_name) for run_name, _ in runs + [("unit", [])])
    work = Path(args.work).resolve()
    models = [Path(model).resolve() for model in args.models]
    checkers = [Path(checker).resolve() for checker in args.checkers]
    unit = Path(args.unit).resolve() if args.unit else None
    work.mkdir(parents=True, exist_ok=True)

    # every edit must apply before anything is built
    bad = False
    for mutant in mutants:
        path = source / mutant["file"]
        count = path.read_text().count(mutant["old"]) if path.is_file() else 0
        if count != 1:
            print(f"{mutant['name']}: old text found {count} times in {mutant['file']}")
            bad = True
    if bad:
        return 1

    # unmutated design
    started = time.monotonic()
    design_folder = work / "design"
    tree = design_folder / "tree"
    copy_sources(source, design, tree)
    if not build(design_folder, tree, design, models, checkers, template):
        print(f"the unmutated design did not build, see {design_folder / 'build.log'}")
        return 1
    print(f"design built in {time.monotonic() - started:.0f} s")

    limit = HANG_FACTOR * design["bench"]["seconds"]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: run(design_folder, tree, item[0], item[1], limit), runs))
    names = [run_name for run_name, _ in runs]
    if unit:
        names.append("unit")
        results.append(run_unit(design_folder, tree, design, unit, unit_template, limit))
    normal = {}
    for run_name, (failure, seconds) in zip(names, results):
        normal[run_name] = seconds
        print(f"  {run_name:<{width}}  {seconds:5.1f} s  {failure or 'pass'}")
    if any(failure for failure, _ in results):
        print("the unmutated design fails a run, so no mutant can be judged")
        return 1

    # mutants, each stopping at its first failing run
    output_lock = threading.Lock()

    def judge_mutant(mutant):
        begun = time.monotonic()
        folder = work / mutant["name"]
        shutil.rmtree(folder, ignore_errors=True)
        copy_sources(source, design, folder / "tree")
        problem = apply_edit(folder / "tree", mutant)
        verdict = ("not applied", "", problem)
        # unit testbench first, as it needs no build
        if not problem and unit:
            limit = max(HANG_FACTOR * normal["unit"], HANG_FLOOR_S)
            failure, _ = run_unit(folder, folder / "tree", design, unit, unit_template, limit)
            if failure:
                verdict = ("killed", "unit", failure)
        if not problem and verdict[0] != "killed":
            verdict = ("not built", "", f"see {folder / 'build.log'}")
            if build(folder, folder / "tree", design, models, checkers, template):
                verdict = ("survived", "", "")
                for run_name, plusargs in runs:
                    limit = max(HANG_FACTOR * normal[run_name], HANG_FLOOR_S)
                    failure, _ = run(folder, folder / "tree", run_name, plusargs, limit)
                    if failure:
                        verdict = ("killed", run_name, failure)
                        break
                shutil.rmtree(folder / "obj", ignore_errors=True)
        seconds = time.monotonic() - begun
        with output_lock:
            print(f"{mutant['name']:<24} {verdict[0]:<12} {seconds:5.0f} s  {verdict[1]:<{width}}  {verdict[2]}",
                  flush=True)
        return verdict[0]

    print(f"{'mutant':<24} {'verdict':<12} {'time':>7}  {'run':<{width}}  first failing line", flush=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(judge_mutant, mutants))

    killed = verdicts.count("killed")
    survived = verdicts.count("survived")
    broken = len(verdicts) - killed - survived
    print(f"{len(verdicts)} mutants: {killed} killed, {survived} survived, {broken} not built or not applied, "
          f"in {time.monotonic() - started:.0f} s")
    return 0 if killed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
