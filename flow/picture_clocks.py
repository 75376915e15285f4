# Layout picture of pcc with the routed clock nets over the macros
# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture_clocks.py
import collections
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import INK, MACRO_FILL, ClockTrees, Design, Picture, fail, plain, read_clocks, read_lef

# The map gate's branch carries sym too, and is drawn in a colour of its own.
BRANCH_COLOURS = {"smp": "#1f5fa8", "sym": "#2ca02c", "map": "#ff8c00", "upd": "#d62728", "ring": "#9467bd"}
OTHER = "#9a9a9a"
TRUNK_WIDTH = 12.0
BRANCH_WIDTH = 4.0


def main():
    start = time.time()
    picture_path = os.environ["PICTURE_CLOCKS"]
    masters = read_lef([os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split())
    design = Design(os.environ["PICTURE_DEF"], keep_wires=lambda words: "CLOCK" in words)
    clocks = read_clocks(os.environ["FUNC_SDC"])
    trees = ClockTrees(design, masters, clocks)
    for net, name in trees.clock_of.items():
        if net not in design.wires:
            fail(f"net {net} of clock {name} has no routed wire marked USE CLOCK in the DEF")
    untraced = sorted(set(design.wires) - set(trees.clock_of))

    # wires and macros
    picture = Picture(design.die, 700, 40, 30, 300, 30)
    macros = sorted(name for name, (master, *_) in design.components.items()
                    if master in (os.environ["HISTORY_MACRO"], os.environ["COEF_MACRO"]))
    macro_layer = picture.layer(MACRO_FILL, "#808080")
    picture.box(picture.layer("#ffffff", INK, solid=False), *design.die)
    for name in macros:
        picture.box(macro_layer, *design.box(name, masters))

    # Trunk wires, which have the non-default rule, are drawn thick and on
    # top of the branches.
    layers = {}
    for trunk in (False, True):
        for branch in list(BRANCH_COLOURS) + [None]:
            layers[(branch, trunk)] = picture.layer(BRANCH_COLOURS.get(branch, OTHER))
    length = collections.Counter()
    for net, segments in design.wires.items():
        branch = trees.branch_of.get(net)
        trunk = "NONDEFAULTRULE" in design.net_words[net]
        layer = layers[(branch if branch in BRANCH_COLOURS else None, trunk)]
        for _, x1, y1, x2, y2 in segments:
            picture.path(layer, [(x1, y1), (x2, y2)], TRUNK_WIDTH if trunk else BRANCH_WIDTH)
            length[branch] += abs(x2 - x1) + abs(y2 - y1)
    picture.render()

    for name in macros:
        x1, y1, x2, y2 = design.box(name, masters)
        words = plain(name).split(".")
        picture.text(f"{words[0]}\n{words[1]}", *picture.point((x1 + x2) / 2, (y1 + y2) / 2),
                     align="centre", valign="middle", size=12, ink="#707070")

    # SRAM port gates, named once above the channel between the history columns
    port_gates = []
    for cell in trees.passed:
        x1, y1, x2, y2 = design.box(cell, masters)
        port_gates.append(picture.point((x1 + x2) / 2, (y1 + y2) / 2))
        picture.gate(*port_gates[-1])
    if port_gates:
        history = [design.box(name, masters) for name in macros
                   if design.components[name][0] == os.environ["HISTORY_MACRO"]] or [design.die]
        channel = (min(box[2] for box in history) + max(box[0] for box in history)) / 2
        px, py = picture.point(channel, max(box[3] for box in history))
        picture.text("SRAM port gates", px, py - 3, align="centre", valign="bottom", size=13, bold=True, halo=True)

    # divider gates and clock ports
    for branch, cell in trees.gates.items():
        x1, y1, x2, y2 = design.box(cell, masters)
        px, py = picture.point((x1 + x2) / 2, (y1 + y2) / 2)
        picture.marker(px, py, BRANCH_COLOURS.get(branch, OTHER))
        picture.text(f"{branch} gate", px + 12, py - 8, size=13, bold=True, halo=True)
    for name, branch, source in trees.branches:
        if isinstance(source, str) and source in design.ports:
            px, py = picture.point(*design.ports[source])
            picture.marker(px, py, BRANCH_COLOURS.get(branch, OTHER))
            picture.text(source, px + 12, py - 8, size=13, bold=True, halo=True)

    # legend
    x = picture.left + picture.die_size[0] + 40
    y = picture.top
    picture.text("Clock wires", x, y, size=15, bold=True)
    y += 28
    for name, branch, source in trees.branches:
        picture.swatch(x, y + 2, BRANCH_COLOURS.get(branch, OTHER))
        start_point = source if isinstance(source, str) else f"{branch} gate"
        picture.text(f"{name}  from {start_point}", x + 20, y)
        picture.text(f"{trees.sinks[branch]:,} sinks, {length[branch] / 1000:.1f} mm", x + 20, y + 17,
                     size=12, ink="#505050")
        y += 42
    if untraced:
        picture.swatch(x, y + 2, OTHER)
        picture.text(f"other clock nets ({len(untraced)})", x + 20, y)
        y += 24
    picture.text("thick: trunk wires\n(non-default rule)", x, y + 6, size=12)
    y += 50
    picture.marker(x + 6, y + 8, INK)
    picture.text("clock port or divider gate", x + 20, y)
    y += 24
    if port_gates:
        picture.gate(x + 6, y + 8)
        picture.text(f"SRAM port gates ({len(port_gates)})", x + 20, y)
        carriers = ", ".join(sorted(set(trees.passed.values())))
        picture.text(f"on {carriers}, one at each macro clock pin", x + 20, y + 17, size=12, ink="#505050")
        y += 42
    y += 10
    picture.text(f"from {os.path.relpath(os.environ['PICTURE_DEF'])}\nwires drawn wider than routed",
                 x, y, size=11, ink="#606060")
    picture.save(picture_path, "flow/picture_clocks.py")
    for name, _ in clocks:
        branches = [branch for clock, branch, _ in trees.branches if clock == name]
        print(f"CLOCK {name} {sum(value == name for value in trees.clock_of.values())} nets "
              f"{sum(trees.sinks[branch] for branch in branches)} sinks "
              f"{sum(length[branch] for branch in branches) / 1000:.2f} mm")
        if len(branches) > 1:
            for branch in branches:
                print(f"CLOCK {name} from {branch} gate {sum(value == branch for value in trees.branch_of.values())} "
                      f"nets {trees.sinks[branch]} sinks {length[branch] / 1000:.2f} mm")
    print(f"CLOCK other {len(untraced)} nets")
    print(f"CLOCK SRAM port gates {len(port_gates)}")
    print(f"PICTURE {picture_path} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
