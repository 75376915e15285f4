#!/usr/bin/env python3
"""Copy the design's RTL into a folder and apply one listed mutant to it."""

import argparse
import json
import shutil
import sys
from pathlib import Path

from run_mutants import apply_edit, read_mutants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="mutant list, one 'name | file | old text -> new text' a line")
    parser.add_argument("name", nargs="?", help="mutant to apply; without it the names are printed")
    parser.add_argument("folder", nargs="?", help="folder that receives the design's files")
    parser.add_argument("--source", default=".", help="project folder whose design is copied")
    args = parser.parse_args()

    mutants = {mutant["name"]: mutant for mutant in read_mutants(args.list)}
    if args.name is None:
        print("\n".join(mutants))
        return 0
    if args.name not in mutants or args.folder is None:
        sys.exit(f"give a folder and one of {', '.join(mutants)} from {args.list}")

    source = Path(args.source)
    folder = Path(args.folder)
    for path in json.loads((source / "design.json").read_text())["files"]:
        (folder / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source / path, folder / path)
    problem = apply_edit(folder, mutants[args.name])
    if problem:
        sys.exit(f"{args.name}: {problem}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
