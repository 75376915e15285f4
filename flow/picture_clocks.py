# Layout picture of pcc with the routed clock nets over the macros
# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture_clocks.py
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import INK, MACRO_FILL, Design, Picture, fail, plain, read_lef

CLOCK_COLOURS = {"smp": "#1f5fa8", "sym": "#2ca02c", "upd": "#d62728", "ring": "#9467bd"}
OTHER = "#9a9a9a"
TRUNK_WIDTH = 12.0
BRANCH_WIDTH = 4.0


def read_clocks(path):
    """[(clock, port or (instance, pin))] in the order of the constraints."""
    text = open(path).read().replace("\\\n", " ")
    clocks = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] not in (["create_clock"], ["create_generated_clock"]) or "-name" not in words:
            continue
        name = words[words.index("-name") + 1]
        kind, target = re.findall(r"\[get_(ports|pins)\s+\{?([^\]\}\s]+)\}?\s*\]", line)[-1]
        clocks.append((name, target if kind == "ports" else tuple(target.rsplit("/", 1))))
    if not clocks:
        fail(f"{path} creates no clock")
    return clocks


def main():
    start = time.time()
    picture_path = os.environ["PICTURE_CLOCKS"]
    masters = read_lef([os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split())
    design = Design(os.environ["PICTURE_DEF"], keep_wires=lambda words: "CLOCK" in words)
    clocks = read_clocks(os.environ["FUNC_SDC"])

    # nets of each pin, and the net that each clock starts on
    net_of = {}
    for net, pins in design.nets.items():
        for cell, pin in pins:
            net_of[(plain(cell), pin)] = net
    roots = {}
    for name, source in clocks:
        key = ("PIN", source) if isinstance(source, str) else source
        if key not in net_of:
            fail(f"clock {name} starts on {'/'.join(key)}, which no net of the DEF connects")
        roots[net_of[key]] = name

    # Each clock is traced from its root through the cells with one input
    # and one output (buffers and inverters) and stops at every other cell,
    # which includes the divider gates. Antenna diodes are not sinks.
    clock_of = {}
    sinks = collections.Counter()
    gates = {}
    for root, name in roots.items():
        front = [root]
        while front:
            net = front.pop()
            if net in clock_of:
                fail(f"net {net} is reached from clocks {clock_of[net]} and {name}")
            clock_of[net] = name
            for cell, pin in design.nets[net]:
                if cell == "PIN":
                    continue
                directions = masters[design.components[cell][0]][2]
                if directions.get(pin) != "INPUT":
                    continue
                outputs = [other for other, direction in directions.items() if direction == "OUTPUT"]
                if len(directions) == 2 and len(outputs) == 1:
                    front.append(net_of[(plain(cell), outputs[0])])
                elif outputs:
                    sinks[name] += 1
                    for generated, source in clocks:
                        if not isinstance(source, str) and source[0] == plain(cell):
                            gates[generated] = cell
    for net, name in clock_of.items():
        if net not in design.wires:
            fail(f"net {net} of clock {name} has no routed wire marked USE CLOCK in the DEF")
    untraced = sorted(set(design.wires) - set(clock_of))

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
        for name in list(CLOCK_COLOURS) + [None]:
            layers[(name, trunk)] = picture.layer(CLOCK_COLOURS.get(name, OTHER))
    length = collections.Counter()
    for net, segments in design.wires.items():
        name = clock_of.get(net)
        trunk = "NONDEFAULTRULE" in design.net_words[net]
        layer = layers[(name if name in CLOCK_COLOURS else None, trunk)]
        for _, x1, y1, x2, y2 in segments:
            picture.path(layer, [(x1, y1), (x2, y2)], TRUNK_WIDTH if trunk else BRANCH_WIDTH)
            length[name] += abs(x2 - x1) + abs(y2 - y1)
    picture.render()

    for name in macros:
        x1, y1, x2, y2 = design.box(name, masters)
        words = plain(name).split(".")
        picture.text(f"{words[0]}\n{words[1]}", *picture.point((x1 + x2) / 2, (y1 + y2) / 2),
                     align="centre", valign="middle", size=12, ink="#707070")

    # divider gates and clock ports
    for generated, cell in gates.items():
        x1, y1, x2, y2 = design.box(cell, masters)
        px, py = picture.point((x1 + x2) / 2, (y1 + y2) / 2)
        picture.marker(px, py, CLOCK_COLOURS.get(generated, OTHER))
        picture.text(f"{generated} gate", px + 12, py - 8, size=13, bold=True, halo=True)
    for name, source in clocks:
        if isinstance(source, str) and source in design.ports:
            px, py = picture.point(*design.ports[source])
            picture.marker(px, py, CLOCK_COLOURS.get(name, OTHER))
            picture.text(source, px + 12, py - 8, size=13, bold=True, halo=True)

    # legend
    x = picture.left + picture.die_size[0] + 40
    y = picture.top
    picture.text("Clock wires", x, y, size=15, bold=True)
    y += 28
    for name, source in clocks:
        picture.swatch(x, y + 2, CLOCK_COLOURS.get(name, OTHER))
        start_point = source if isinstance(source, str) else f"{name} gate"
        picture.text(f"{name}  from {start_point}", x + 20, y)
        picture.text(f"{sinks[name]:,} sinks, {length[name] / 1000:.1f} mm", x + 20, y + 17, size=12, ink="#505050")
        y += 42
    if untraced:
        picture.swatch(x, y + 2, OTHER)
        picture.text(f"other clock nets ({len(untraced)})", x + 20, y)
        y += 24
    picture.text("thick: trunk wires\n(non-default rule)", x, y + 6, size=12)
    y += 50
    picture.marker(x + 6, y + 8, INK)
    picture.text("clock port or divider gate", x + 20, y)
    y += 34
    picture.text(f"from {os.path.relpath(os.environ['PICTURE_DEF'])}\nwires drawn wider than routed",
                 x, y, size=11, ink="#606060")
    picture.save(picture_path, "flow/picture_clocks.py")
    for name, _ in clocks:
        print(f"CLOCK {name} {sum(value == name for value in clock_of.values())} nets {sinks[name]} sinks "
              f"{length[name] / 1000:.2f} mm")
    print(f"CLOCK other {len(untraced)} nets")
    print(f"PICTURE {picture_path} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
