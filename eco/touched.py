#!/usr/bin/env python3
"""What the functional ECO changed in pcc's layout, by DEF against 1.0's."""
import argparse
import re
import sys

from def_reader import read_def

FILL_RE = re.compile(r"__fill_\d+$")
TAP_RE = re.compile(r"__tapvpwrvgnd_\d+$")


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of 1.0")
    parser.add_argument("--patch", required=True, help="routed DEF of the patch, before the timing ECO")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    patch_cells, _ = read_def(args.patch, nets=False)
    final_cells, final_nets = read_def(args.final)

    def fill(name, cells):
        return bool(FILL_RE.search(cells[name][0]))

    def tap(name, cells):
        return bool(TAP_RE.search(cells[name][0]))

    # cells other than fill, by the step that changed them: the patch, or
    # the timing repair of the flow's ECO stage
    figures = {kind: {"patch": [], "timing": []} for kind in ("added", "removed", "resized", "moved")}
    for name in final_cells:
        if name not in base_cells and not fill(name, final_cells):
            figures["added"]["patch" if name in patch_cells else "timing"].append(name)
    for name in base_cells:
        if fill(name, base_cells):
            continue
        if name not in final_cells:
            figures["removed"]["timing" if name in patch_cells else "patch"].append(name)
            continue
        base = base_cells[name]
        final = final_cells[name]
        patch = patch_cells.get(name, base)
        if base[0] != final[0]:
            figures["resized"]["patch" if patch[0] != base[0] else "timing"].append(name)
        if base[2:] != final[2:]:
            figures["moved"]["patch" if patch[2:] != base[2:] else "timing"].append(name)

    unchanged = [name for name in base_cells if final_cells.get(name) == base_cells[name]]
    logic = [name for name in base_cells if not fill(name, base_cells) and not tap(name, base_cells)]
    logic_unchanged = [name for name in logic if final_cells.get(name) == base_cells[name]]
    base_fill = sum(1 for name in base_cells if fill(name, base_cells))
    final_fill = sum(1 for name in final_cells if fill(name, final_cells))
    fill_unchanged = sum(1 for name in unchanged if fill(name, base_cells))

    # nets: routed in 1.0, and rerouted where their pins or wires differ
    routed = [name for name, (_, digest) in base_nets.items() if digest is not None]
    rerouted = [name for name in routed if name in final_nets and final_nets[name] != base_nets[name]]
    gone = [name for name in routed if name not in final_nets]
    new_nets = [name for name in final_nets if name not in base_nets]
    routed_unchanged = len(routed) - len(rerouted) - len(gone)

    count = {kind: len(sides["patch"]) + len(sides["timing"]) for kind, sides in figures.items()}
    summary = (f"ECO touched: {count['added']} cells added, {count['removed']} removed, {count['moved']} moved, "
               f"{count['resized']} resized; {len(rerouted)} nets rerouted "
               f"({share(len(rerouted), len(routed)):.2f}% of 1.0's routed nets); unchanged "
               f"{share(len(unchanged), len(base_cells)):.2f}% of 1.0's cells with fill and taps, "
               f"{share(len(logic_unchanged), len(logic)):.2f}% without, "
               f"{share(routed_unchanged, len(routed)):.2f}% of its routed nets")

    lines = [summary, "",
             f"base  {args.base}", f"patch {args.patch}", f"final {args.final}", "",
             f"{'cells (fill aside)':<20} {'patch':>7} {'timing':>7} {'total':>7}"]
    for kind, sides in figures.items():
        lines.append(f"{kind:<20} {len(sides['patch']):>7} {len(sides['timing']):>7} {count[kind]:>7}")
    lines += ["",
              f"{'cells of 1.0':<32} {'total':>8} {'unchanged':>10} {'share':>8}",
              f"{'with fill and taps':<32} {len(base_cells):>8} {len(unchanged):>10} "
              f"{share(len(unchanged), len(base_cells)):>7.2f}%",
              f"{'without fill and taps':<32} {len(logic):>8} {len(logic_unchanged):>10} "
              f"{share(len(logic_unchanged), len(logic)):>7.2f}%",
              f"{'fill':<32} {base_fill:>8} {fill_unchanged:>10} {share(fill_unchanged, base_fill):>7.2f}%",
              f"final fill cells: {final_fill}", "",
              f"{'routed nets of 1.0':<32} {len(routed):>8}",
              f"{'unchanged':<32} {routed_unchanged:>8} {share(routed_unchanged, len(routed)):>7.2f}%",
              f"{'rerouted':<32} {len(rerouted):>8} {share(len(rerouted), len(routed)):>7.2f}%",
              f"{'removed':<32} {len(gone):>8}",
              f"{'new nets':<32} {len(new_nets):>8}", ""]

    # every changed cell, for the record
    for kind, sides in figures.items():
        for side in ("patch", "timing"):
            names = sorted(sides[side])
            lines.append(f"{kind} by {side}: {len(names)}")
            for name in names:
                before = base_cells.get(name)
                after = final_cells.get(name)
                lines.append(f"  {name} {before[0] if before else '-'} -> {after[0] if after else '-'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(summary)


if __name__ == "__main__":
    sys.exit(main())
