#!/usr/bin/env python3
"""Layers and top-level cells of two pcc streams, compared."""
import argparse
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers that a metal-only change may alter, by their PDK names. li1 and
# mcon are among them because the router's L1M1 vias draw on both.
INTERCONNECT = {"li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}
LISTED = 20

layouts = {}
work = {}


def fail(message):
    print(f"mask_diff: {message}", file=sys.stderr)
    sys.exit(2)


def layer_names(path):
    """{(layer, datatype): 'met1 drawing'} from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer names in {path}: {error}")
    names = {}
    for node in root.iter("properties"):
        source, name = node.findtext("source") or "", node.findtext("name") or ""
        numbers = (source.split("@")[0].split() or [""])[-1].split("/")
        if len(numbers) == 2 and all(number.isdigit() for number in numbers) and name:
            names[(int(numbers[0]), int(numbers[1]))] = name.split(" - ")[0].replace(".", " ")
    return names


def read_stream(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        fail(f"{path} has no cell {top}")
    return layout


def census(side):
    """Flat shape and text counts and shape area of every layer, and the
    placements of the base cells in the top."""
    layout = layouts[side]
    top = layout.cell(work["top"])
    base_layers = [index for index in layout.layer_indexes()
                   if (layout.get_info(index).layer, layout.get_info(index).datatype) not in work["interconnect"]]

    # flat count of every cell under the top
    copies = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if copies[index]:
            for inst in layout.cell(index).each_inst():
                copies[inst.cell_index] += copies[index] * inst.size()

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = texts = area = 0
        for cell_index, count in copies.items():
            own = layout.cell(cell_index).shapes(index)
            if own.is_empty():
                continue
            cell_texts = sum(1 for _ in own.each(db.Shapes.STexts))
            region = db.Region(own)
            region.merged_semantics = False
            shapes += count * (own.size() - cell_texts)
            texts += count * cell_texts
            area += count * region.area()
        layers[(info.layer, info.datatype)] = (shapes, texts, area * layout.dbu ** 2)

    # Cells with a shape on a base layer anywhere below them are compared
    # by placement. The rest are vias, which the XOR covers.
    base = {index for index in copies
            if any(not layout.cell(index).bbox(layer).empty() for layer in base_layers)}
    placements = Counter()
    vias = 0
    for inst in top.each_inst():
        if inst.cell_index not in base:
            vias += 1
            continue
        array = f" array {inst.a} x {inst.na}, {inst.b} x {inst.nb}" if inst.is_regular_array() else ""
        placements[(inst.cell.name, inst.dcplx_trans.to_s() + array)] += 1
    return side, layers, placements, vias


def xor_layer(key):
    """Area, polygon count and extent of the XOR of one layer."""
    if "store" not in work:
        work["store"] = db.DeepShapeStore()
        work["store"].threads = 1
    regions = []
    for side in "ab":
        layout = layouts[side]
        top = layout.cell(work["top"])
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        regions.append(db.Region() if shapes.at_end() else db.Region(shapes, work["store"]))
    if regions[0].is_empty() and regions[1].is_empty():
        return key, 0.0, 0, None
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        return key, 0.0, 0, None
    dbu = layouts["a"].dbu
    return key, difference.area() * dbu ** 2, difference.count(), difference.bbox().to_dtype(dbu).to_s()


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def count_of(value, noun):
    return f"{value:,} {noun}" + ("" if value == 1 else "s")


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS streams layer by layer (XOR) and by the cells placed in the top.",
        epilog="The status is 1 when a base layer or a base cell's placement differs, and 2 when a stream "
               "cannot be read.")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", default="pcc")
    parser.add_argument("--report", help="report file (default: standard output)")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one thread each")
    parser.add_argument("--layer-names", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                             "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    args = parser.parse_args()
    start = time.time()

    names = layer_names(args.layer_names)
    work["top"] = args.top
    work["interconnect"] = {key for key, name in names.items() if name.split()[0] in INTERCONNECT}
    layouts["a"] = read_stream(args.gds_a, args.top)
    layouts["b"] = read_stream(args.gds_b, args.top)
    if layouts["a"].dbu != layouts["b"].dbu:
        fail(f"the database units differ ({layouts['a'].dbu} and {layouts['b'].dbu} um)")
    read_time = time.time() - start

    keys = set()
    for layout in layouts.values():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    # Workers are forked after the read, so they share both layouts.
    censuses = {}
    xors = {}
    with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
        jobs = [(census, side) for side in "ab"] + [(xor_layer, key) for key in keys]
        results = [pool.apply_async(function, (argument,)) for function, argument in jobs]
        for (function, _), result in zip(jobs, results):
            if function is census:
                side, layers, placements, vias = result.get()
                censuses[side] = (layers, placements, vias)
            else:
                key, area, count, extent = result.get()
                xors[key] = (area, count, extent)
    total_time = time.time() - start

    # layer table
    lines = [f"mask_diff: A {args.gds_a}", f"mask_diff: B {args.gds_b}",
             f"top cell {args.top}, flattened, areas in um2 (shape areas add up where shapes overlap, "
             "the XOR is merged)", ""]
    header = ("layer", "name", "shapes A", "shapes B", "texts A", "texts B", "area A", "area B", "XOR area", "")
    rows = []
    differing = []
    for key in keys:
        shapes_a, texts_a, area_a = censuses["a"][0].get(key, (0, 0, 0.0))
        shapes_b, texts_b, area_b = censuses["b"][0].get(key, (0, 0, 0.0))
        xor_area, _, _ = xors[key]
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "unnamed")
        differs = xors[key][1] > 0
        if differs:
            differing.append(f"{label} {name}" + ("" if key in work["interconnect"] else " (base)"))
        rows.append((label, name, number(shapes_a), number(shapes_b), number(texts_a), number(texts_b),
                     number(area_a, 3), number(area_b, 3), number(xor_area, 3), "differs" if differs else ""))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        cells = [text.ljust(width) if column < 2 else text.rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())

    lines.append("")
    for key in keys:
        area, count, extent = xors[key]
        if count:
            lines.append(f"XOR of {key[0]}/{key[1]} {names.get(key, 'unnamed')}: {count_of(count, 'polygon')}, "
                         f"{number(area, 3)} um2, within {extent}")

    # base cells placed in the top
    placements_a, placements_b = censuses["a"][1], censuses["b"][1]
    only_a = placements_a - placements_b
    only_b = placements_b - placements_a
    lines.append(f"base cells in the top: {number(sum(placements_a.values()))} in A, "
                 f"{number(sum(placements_b.values()))} in B; vias in the top: "
                 f"{number(censuses['a'][2])} in A, {number(censuses['b'][2])} in B (compared by the XOR)")
    for side, extra in (("A", only_a), ("B", only_b)):
        for (cell, placement), count in sorted(extra.items())[:LISTED]:
            lines.append(f"only in {side}: {cell} at {placement}" + (f" ({count} times)" if count > 1 else ""))
        if len(extra) > LISTED:
            lines.append(f"only in {side}: {len(extra) - LISTED} more placements")

    moved = sum(only_a.values()) + sum(only_b.values())
    cells_line = ("cells: the same base cells at the same placements" if not moved else
                  f"cells: {count_of(sum(only_a.values()), 'placement')} only in A, "
                  f"{number(sum(only_b.values()))} only in B")
    summary = f"masks that differ: {', '.join(differing) if differing else 'none'}"
    timing = (f"mask_diff: {number(total_time, 1)} s wall time ({number(read_time, 1)} s to read), "
              f"{len(keys)} layers, {max(1, args.threads)} workers")
    lines += ["", cells_line, summary, timing]

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(cells_line)
        print(summary)
        print(timing)
    else:
        print("\n".join(lines))
    base_changed = any(count and key not in work["interconnect"] for key, (_, count, _) in xors.items())
    return 1 if moved or base_changed else 0


if __name__ == "__main__":
    sys.exit(main())
