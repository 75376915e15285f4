# Layout picture of pcc with the standard cells coloured by unit and the spares by clock tree
# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture_units.py
import collections
import os
import re
import sys
import time

import pya

# RTL instances of pcc, in legend order
UNITS = (
    ("u_history", "history", "#1f77b4"),
    ("u_symbol_map", "symbol map", "#9ecae9"),
    ("u_tap_line", "tap line", "#ff7f0e"),
    ("u_filter", "filter", "#2ca02c"),
    ("u_interp", "interpolator", "#a6dc8c"),
    ("u_timing_loop", "timing loop", "#d62728"),
    ("u_carrier_loop", "carrier loop", "#ff9896"),
    ("u_cancel", "cancel", "#7b3fb0"),
    ("u_tap_update", "tap update", "#8c564b"),
    ("u_ring", "ring", "#e377c2"),
    ("u_clocks", "clocks", "#17becf"),
)
UNASSIGNED = "#9a9a9a"
SPARE_FILL = "#ffe600"
USED_FILL = "#e4002b"
MACRO_FILL = "#f2f2f2"
INK = "#202020"

# Spare markers are filled by the tree of their flops, in shades that stand
# out from the unit colours rather than in the clock picture's colours.
TREE_FILLS = {"smp": "#ffffff", "sym": SPARE_FILL, "upd": INK, "ring": "#00d5ff"}
NO_TREE = "#9a9a9a"

# Interfaces by the first word of a port name, as the integration notes name
# them.
INTERFACES = {
    "smp": "sample side", "sample": "sample side", "residual": "sample side",
    "symbol": "modulator", "ring": "register ring", "scan": "test", "test": "test",
}


# klayout exits with 0 on sys.exit with a message, so the message is printed
# and the exit code given apart.
def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


def read_lef(paths):
    """{master: (width, height, {signal pin: direction})} in microns."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = [0.0, 0.0, {}]
                elif master and words[0] == "SIZE":
                    masters[master][0:2] = float(words[1]), float(words[3])
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    masters[master][2][pin] = words[1]
                elif master and pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                    masters[master][2].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return {name: tuple(entry) for name, entry in masters.items()}


def statements(lines):
    """Statements of one DEF section, each as a list of its lines."""
    statement = []
    for line in lines:
        if line.startswith("END "):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []


def read_wire(text, units):
    """[(layer, x1, y1, x2, y2)] in microns of a routed net, without its vias and patches."""
    segments = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", text):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 6
            elif words[index] == "(":
                x, y = words[index + 1:index + 3]
                x = points[-1][0] if x == "*" else int(x) / units
                y = points[-1][1] if y == "*" else int(y) / units
                points.append((x, y))
                index = words.index(")", index) + 1
            else:
                index += 1
        segments += [(words[0], *start, *end) for start, end in zip(points, points[1:])]
    return segments


class Design:
    """Die, components, ports and nets of a DEF, in microns."""

    def __init__(self, path, keep_wires=lambda words: False):
        self.units = self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_words = {}
        self.wires = {}
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"the DIEAREA of {path} is not a rectangle")
                    self.die = tuple(numbers)
                elif words[:1] == ["COMPONENTS"]:
                    self.read_components(statements(text))
                elif words[:1] == ["PINS"]:
                    self.read_pins(statements(text))
                elif words[:1] == ["NETS"]:
                    self.read_nets(statements(text), keep_wires)
        if self.units is None or self.die is None or not self.components or not self.nets:
            fail(f"{path} has no UNITS, DIEAREA, COMPONENTS or NETS")

    def placement(self, words):
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                return int(words[at + 2]) / self.units, int(words[at + 3]) / self.units, words[at + 5]
        return None

    def read_components(self, found):
        for statement in found:
            words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
            placed = self.placement(words)
            if placed:
                self.components[words[1]] = (words[2], *placed)

    def read_pins(self, found):
        for statement in found:
            words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
            if "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")):
                continue
            placed = self.placement(words)
            if placed:
                self.ports[words[1]] = placed[0:2]

    def read_nets(self, found, keep_wires):
        for statement in found:
            at = next((number for number, line in enumerate(statement)
                       if line.lstrip().startswith(("+ ROUTED", "+ FIXED", "+ COVER"))), len(statement))
            words = " ".join(statement[:at]).replace(";", " ").split()
            name = words[1]
            pins = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = pins
            self.net_words[name] = words[index:]
            if at < len(statement) and keep_wires(words):
                self.wires[name] = read_wire(" ".join(statement[at:]), self.units)

    def box(self, name, masters):
        master, x, y, orientation = self.components[name]
        width, height = masters[master][0:2]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height


def plain(name):
    return name.replace("\\", "")


def read_clocks(path):
    """[(clock, [port or (instance, pin)])] in the order of the constraints."""
    text = open(path).read().replace("\\\n", " ")
    clocks = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] not in (["create_clock"], ["create_generated_clock"]) or "-name" not in words:
            continue
        name = words[words.index("-name") + 1]
        kind, targets = re.findall(r"\[get_(ports|pins)\s+(\{[^}]*\}|[^\]\s]+)\s*\]", line)[-1]
        clocks.append((name, [target if kind == "ports" else tuple(target.rsplit("/", 1))
                              for target in targets.strip("{}").split()]))
    if not clocks:
        fail(f"{path} creates no clock")
    return clocks


def gate_name(cell):
    """Short name of a clock gate instance (map for u_clocks.u_map_gate.u_cell)."""
    found = re.findall(r"\bu_(\w+?)_gate\b", plain(cell))
    return found[-1] if found else plain(cell)


class ClockTrees:
    """Clock nets traced from the ports and gate outputs that the constraints name.

    A branch starts at one source of a clock and is named after the clock on
    a port and after the gate on a gate output, so sym has the branches sym
    and map.
    """

    def __init__(self, design, masters, clocks):
        self.net_of = {}
        for net, pins in design.nets.items():
            for cell, pin in pins:
                self.net_of[(plain(cell), pin)] = net
        self.clock_of = {}
        self.branch_of = {}
        self.branches = []
        self.gates = {}
        self.passed = {}
        self.sinks = collections.Counter()

        roots = {}
        dividers = {}
        for name, sources in clocks:
            for source in sources:
                key = ("PIN", source) if isinstance(source, str) else source
                if key not in self.net_of:
                    fail(f"clock {name} starts on {'/'.join(key)}, which no net of the DEF connects")
                branch = name if isinstance(source, str) else gate_name(source[0])
                roots[self.net_of[key]] = name, branch
                self.branches.append((name, branch, source))
                if not isinstance(source, str):
                    dividers[source[0]] = branch

        # Buffers and inverters pass a clock on, and so does a clock gate
        # with no clock of its own (the SRAM port gates). Every other cell
        # ends the branch, the divider gates included, and antenna diodes
        # are not sinks.
        for root, (name, branch) in roots.items():
            front = [root]
            while front:
                net = front.pop()
                if net in self.clock_of:
                    fail(f"net {net} is reached from clocks {self.clock_of[net]} and {name}")
                self.clock_of[net] = name
                self.branch_of[net] = branch
                for cell, pin in design.nets[net]:
                    if cell == "PIN":
                        continue
                    directions = masters[design.components[cell][0]][2]
                    if directions.get(pin) != "INPUT":
                        continue
                    outputs = [other for other, direction in directions.items() if direction == "OUTPUT"]
                    if len(directions) == 2 and len(outputs) == 1:
                        front.append(self.net_of[(plain(cell), outputs[0])])
                    elif plain(cell) in dividers:
                        self.sinks[branch] += 1
                        self.gates[dividers[plain(cell)]] = cell
                    elif pin == "CLK" and outputs == ["GCLK"] and (plain(cell), "GCLK") in self.net_of:
                        self.passed[cell] = name
                        front.append(self.net_of[(plain(cell), "GCLK")])
                    elif outputs:
                        self.sinks[branch] += 1

    def tree(self, cell, pin="CLK"):
        """Clock that reaches a cell's clock pin, or None."""
        return self.clock_of.get(self.net_of.get((plain(cell), pin)))


class Picture:
    """Shapes in microns drawn by a layout view, with text in pixels over them."""

    def __init__(self, die, die_pixels, left, top, right, bottom):
        self.die = die
        self.scale = (die[2] - die[0]) / die_pixels
        self.die_size = die_pixels, round((die[3] - die[1]) / self.scale)
        self.left, self.top = left, top
        self.size = left + self.die_size[0] + right, top + self.die_size[1] + bottom
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.painter = None

    def layer(self, fill, frame=None, solid=True, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, solid, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.cell.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))

    def path(self, layer, points, width):
        self.cell.shapes(layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], width))

    def point(self, x, y):
        """Canvas pixel of a point in microns."""
        return (self.left + (x - self.die[0]) / self.scale,
                self.top + self.die_size[1] - (y - self.die[1]) / self.scale)

    def render(self):
        """Draws the shapes and opens the canvas for text."""
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, solid, width in self.styles:
            info = self.layout.get_info(layer)
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0 if solid else 1
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        layout_image = view.get_image_with_options(*self.die_size, 0, 3, 0, pya.DBox(*self.die), False)

        self.image = pya.QImage(*self.size, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor("#ffffff"))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.painter.drawImage(pya.QPointF(self.left, self.top), layout_image)

    def text(self, string, x, y, align="left", valign="top", size=13, bold=False, ink=INK, halo=False):
        """Text anchored at a canvas pixel, on a white ground where it crosses wires."""
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        font.setBold(bold)
        self.painter.setFont(font)
        self.painter.setPen(pya.QColor(ink))
        span = 2000
        horizontal = {"left": (x, pya.Qt.AlignLeft), "right": (x - span, pya.Qt.AlignRight),
                      "centre": (x - span / 2, pya.Qt.AlignHCenter)}[align]
        vertical = {"top": (y, pya.Qt.AlignTop), "bottom": (y - span, pya.Qt.AlignBottom),
                    "middle": (y - span / 2, pya.Qt.AlignVCenter)}[valign]
        frame = pya.QRectF(horizontal[0], vertical[0], span, span)
        option = pya.QTextOption(horizontal[1] | vertical[1])
        if halo:
            ground = self.painter.boundingRect(frame, string, option)
            self.painter.fillRect(ground.adjusted(-2, 0, 2, 0), pya.QColor(255, 255, 255, 220))
        self.painter.drawText(frame, string, option)

    def swatch(self, x, y, fill, frame=None, size=12):
        self.painter.setPen(pya.QColor(frame or fill))
        self.painter.setBrush(pya.QBrush(pya.QColor(fill)))
        self.painter.drawRect(pya.QRectF(x, y, size, size))

    def spare(self, x, y, fill=SPARE_FILL, size=5):
        """Diamond of a spare cell cluster."""
        pen = pya.QPen(pya.QColor(INK))
        pen.setWidthF(1.2)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush(pya.QColor(fill)))
        self.painter.drawPolygon(pya.QPolygonF([pya.QPointF(x, y - size - 1), pya.QPointF(x + size, y),
                                                pya.QPointF(x, y + size + 1), pya.QPointF(x - size, y)]))

    def pie(self, x, y, shares, radius=7):
        """Disc split by [(fill, count)], for a cluster whose flops are on several trees."""
        pen = pya.QPen(pya.QColor(INK))
        pen.setWidthF(1.2)
        self.painter.setPen(pen)
        frame = pya.QRectF(x - radius, y - radius, 2 * radius, 2 * radius)
        total = sum(count for _, count in shares)
        angle = 90 * 16
        for fill, count in shares:
            span = round(-360 * 16 * count / total)
            self.painter.setBrush(pya.QBrush(pya.QColor(fill)))
            self.painter.drawPie(frame, angle, span)
            angle += span

    def outline(self, x, y, radius=12):
        """Open circle drawn round a marker."""
        pen = pya.QPen(pya.QColor(INK))
        pen.setWidthF(2)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush())
        self.painter.drawEllipse(pya.QPointF(x, y), radius, radius)

    def used(self, x, y, size=3):
        """Dot of a spare cell that a metal-only change connected."""
        self.painter.setPen(pya.QColor(INK))
        self.painter.setBrush(pya.QBrush(pya.QColor(USED_FILL)))
        self.painter.drawEllipse(pya.QPointF(x, y), size, size)

    def gate(self, x, y, size=4):
        """Square of a clock gate that passes its clock on."""
        pen = pya.QPen(pya.QColor("#ffffff"))
        pen.setWidthF(1.2)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush(pya.QColor(INK)))
        self.painter.drawRect(pya.QRectF(x - size, y - size, 2 * size, 2 * size))

    def marker(self, x, y, ring, radius=7):
        pen = pya.QPen(pya.QColor(ring))
        pen.setWidthF(3)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
        self.painter.drawEllipse(pya.QPointF(x, y), radius, radius)

    def ports(self, design, mark=3, gap=100.0):
        """Pins as ticks on the die edge, named in clusters outside it, and the interfaces by edge."""
        x1, y1, x2, y2 = design.die
        edges = collections.defaultdict(list)
        for name, (x, y) in design.ports.items():
            distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
            edge = min(distances, key=distances.get)
            edges[edge].append((y if edge in ("west", "east") else x, name))
            px, py = self.point(x, y)
            self.painter.fillRect(pya.QRectF(px - mark, py - mark, 2 * mark, 2 * mark), pya.QColor(INK))
        offset = 8
        for edge, found in edges.items():
            found.sort()
            clusters = [[found[0]]]
            for place, name in found[1:]:
                if place - clusters[-1][-1][0] > gap:
                    clusters.append([])
                clusters[-1].append((place, name))
            for cluster in clusters:
                middle = (cluster[0][0] + cluster[-1][0]) / 2
                label = "\n".join(port_names([name for _, name in cluster]))
                if edge == "west":
                    px, py = self.point(x1, middle)
                    self.text(label, px - offset, py, align="right", valign="middle")
                elif edge == "east":
                    px, py = self.point(x2, middle)
                    self.text(label, px + offset, py, valign="middle")
                elif edge == "north":
                    px, py = self.point(middle, y2)
                    self.text(label, px, py - offset, align="centre", valign="bottom")
                else:
                    px, py = self.point(middle, y1)
                    self.text(label, px, py + offset, align="centre")
        interfaces = {}
        for edge in ("west", "north", "east", "south"):
            names = []
            for _, name in edges.get(edge, []):
                interface = INTERFACES.get(name.split("_")[0], name.split("_")[0])
                if interface not in names:
                    names.append(interface)
            interfaces[edge] = ", ".join(names) or "no signal pins"
        return interfaces

    def save(self, path, script):
        self.painter.end()
        self.image.setText("Description", f"Drawn by {script} from {os.path.relpath(os.environ['PICTURE_DEF'])}")
        if not self.image.save(path) or not os.path.isfile(path):
            fail(f"no picture was written to {path}")


def port_names(names):
    """Names of a cluster of ports, with bus bits dropped and shared first words merged."""
    stems = collections.OrderedDict()
    for name in names:
        stem, _, rest = re.sub(r"\\?\[.*", "", name).partition("_")
        rests = stems.setdefault(stem, [])
        if rest and rest not in rests:
            rests.append(rest)
    lines = []
    for stem, rests in stems.items():
        if len(rests) > 3:
            merged = []
            for rest in rests:
                word = rest.split("_")[0]
                item = f"{word}_*" if sum(other.split("_")[0] == word for other in rests) > 1 else rest
                if item not in merged:
                    merged.append(item)
            rests = merged
        rests.sort()
        lines.append(f"{stem}_{'/'.join(rests)}" if rests else stem)
    return lines


def assign(design, masters, drawn):
    """{cell: unit or None} for the cells to draw."""
    prefixes = [prefix for prefix, _, _ in UNITS]
    named = {}
    for name in design.components:
        prefix = name.split(".", 1)[0]
        if "." not in name:
            continue
        if prefix not in prefixes:
            fail(f"{plain(name)} is in no unit of the picture")
        named[name] = prefix

    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for net, pins in design.nets.items():
        sources, sinks = [], []
        for cell, pin in pins:
            if cell == "PIN":
                continue
            directions = masters[design.components[cell][0]][2]
            if pin not in directions:
                fail(f"the LEF of {plain(cell)} has no pin {pin}")
            (sources if directions[pin] == "OUTPUT" else sinks).append(cell)
        for source in sources:
            loads[source].update(sinks)
            for sink in sinks:
                drivers[sink].add(source)

    # A step outward takes the unit that most cells of the step before it
    # hold, and the legend order settles a tie.
    def spread(neighbours):
        found = dict(named)
        front = list(named)
        while front:
            votes = collections.defaultdict(collections.Counter)
            for cell in front:
                for other in neighbours[cell]:
                    if other not in found:
                        votes[other][found[cell]] += 1
            for cell, counter in votes.items():
                found[cell] = min(counter, key=lambda unit: (-counter[unit], prefixes.index(unit)))
            front = list(votes)
        return found

    fan_out = spread(drivers)
    fan_in = spread(loads)
    return {cell: fan_out.get(cell) or fan_in.get(cell) for cell in drawn}


def main():
    start = time.time()
    picture_path = os.environ["PICTURE_UNITS"]
    masters = read_lef([os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split())
    design = Design(os.environ["PICTURE_DEF"])
    unknown = {master for master, *_ in design.components.values()} - masters.keys()
    if unknown:
        fail(f"no LEF for {' '.join(sorted(unknown))}")

    # A cell whose name keeps its RTL path (registers, macros, clock gates)
    # belongs to the unit that the path begins with, and every other cell
    # takes the unit of the nearest such cell in its fan-out, counted in
    # cells, or failing that in its fan-in.
    hidden = set(os.environ["FILL_CELLS"].split()) | {os.environ["TAP_CELL"]}
    macros = sorted(name for name, (master, *_) in design.components.items()
                    if master in (os.environ["HISTORY_MACRO"], os.environ["COEF_MACRO"]))
    drawn = [name for name, (master, *_) in design.components.items()
             if master not in hidden and name not in macros and not name.startswith("spare_")]
    units = assign(design, masters, drawn)
    counts = collections.Counter(units.values())
    for prefix, _, _ in UNITS:
        print(f"UNIT {prefix} {counts[prefix]}")
    print(f"UNIT unassigned {counts[None]}")

    # Spare cells stand apart from the units, one marker a cluster at the
    # centre of its cells (spare_c<N>_<kind>). The ring cluster is the one
    # whose kinds name the ring (spare_c<N>_sdff_ring0).
    spares = [name for name in design.components if name.startswith("spare_")]
    clusters = collections.defaultdict(list)
    ring_clusters = set()
    for name in spares:
        x1, y1, x2, y2 = design.box(name, masters)
        cluster = re.sub(r"^(spare_c\d+)_.*", r"\1", name)
        clusters[cluster].append(((x1 + x2) / 2, (y1 + y2) / 2))
        if re.search(r"_ring\d*$", name):
            ring_clusters.add(cluster)
    print(f"UNIT spare {len(spares)} in {len(clusters)} clusters")

    # spare flops by the clock tree on their CLK pin
    trees = ClockTrees(design, masters, read_clocks(os.environ["FUNC_SDC"]))
    flop_trees = collections.defaultdict(collections.Counter)
    for name in spares:
        directions = masters[design.components[name][0]][2]
        if "CLK" in directions and "GCLK" not in directions:
            flop_trees[re.sub(r"^(spare_c\d+)_.*", r"\1", name)][trees.tree(name)] += 1
    by_tree = sum(flop_trees.values(), collections.Counter())
    tree_order = list(TREE_FILLS) + sorted(set(filter(None, by_tree)) - set(TREE_FILLS))
    if by_tree[None]:
        tree_order.append(None)
    print("UNIT spare flops " + " ".join(f"{tree or 'none'} {by_tree[tree]}" for tree in tree_order))
    ring_clusters = sorted(ring_clusters, key=lambda name: int(name[7:]))
    for cluster in ring_clusters:
        found = flop_trees[cluster]
        print(f"UNIT spare ring cluster {cluster} {len(clusters[cluster])} cells, flops "
              + " ".join(f"{tree or 'none'} {found[tree]}" for tree in tree_order if found[tree]))

    def shares(found):
        return [(TREE_FILLS.get(tree, NO_TREE), found[tree]) for tree in tree_order if found[tree]]

    # spares that a metal-only change connected, from its connection file
    used = set()
    if os.environ.get("SPARE_USED"):
        with open(os.environ["SPARE_USED"]) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 4 and words[0] == "connect" and words[1].startswith("spare_"):
                    used.add(words[1])
        missing = used - set(spares)
        if missing:
            fail(f"used spares not in the DEF: {' '.join(sorted(missing))}")
    print(f"UNIT spare used {len(used)}")

    # cells and macros
    picture = Picture(design.die, 700, 150, 70, 250, 80)
    layers = {prefix: picture.layer(fill) for prefix, _, fill in UNITS}
    layers[None] = picture.layer(UNASSIGNED)
    macro_layer = picture.layer(MACRO_FILL, INK)
    picture.box(picture.layer("#ffffff", INK, solid=False), *design.die)
    for name in drawn:
        picture.box(layers[units[name]], *design.box(name, masters))
    for name in macros:
        picture.box(macro_layer, *design.box(name, masters))
    spare_layer = picture.layer(SPARE_FILL, INK)
    for name in spares:
        picture.box(spare_layer, *design.box(name, masters))
    picture.render()
    for cluster, centres in clusters.items():
        px, py = picture.point(sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        found = flop_trees[cluster]
        if cluster in ring_clusters or len(found) > 1:
            picture.pie(px, py, shares(found))
        else:
            picture.spare(px, py, TREE_FILLS.get(next(iter(found)), NO_TREE) if found else SPARE_FILL)
        if cluster in ring_clusters:
            picture.outline(px, py)
            picture.text("ring cluster", px + 16, py, valign="middle", size=13, bold=True, halo=True)
    for name in sorted(used):
        x1, y1, x2, y2 = design.box(name, masters)
        picture.used(*picture.point((x1 + x2) / 2, (y1 + y2) / 2))

    for name in macros:
        x1, y1, x2, y2 = design.box(name, masters)
        words = plain(name).split(".")
        shape = re.search(r"_(\d+x\d+)_", design.components[name][0])
        label = "\n".join([words[0], words[1]] + ([shape.group(1)] if shape else []))
        picture.text(label, *picture.point((x1 + x2) / 2, (y1 + y2) / 2), align="centre", valign="middle", size=12)
    interfaces = picture.ports(design)

    # legend
    x = picture.left + picture.die_size[0] + 40
    y = picture.top
    picture.text("Cells by unit", x, y, size=15, bold=True)
    y += 28
    for prefix, title, fill in UNITS + ((None, "not assigned", UNASSIGNED),):
        picture.swatch(x, y + 2, fill)
        picture.text(title, x + 20, y)
        picture.text(f"{counts[prefix]:,}", x + 170, y, align="right")
        y += 19
    picture.swatch(x, y + 2, MACRO_FILL, INK)
    picture.text("SRAM macro", x + 20, y)
    y += 34
    picture.text("Spare flops by tree", x, y, size=15, bold=True)
    y += 28
    for tree in tree_order:
        picture.spare(x + 6, y + 8, TREE_FILLS.get(tree, NO_TREE))
        picture.text(f"{tree} tree" if tree else "no clock", x + 20, y)
        picture.text(f"{by_tree[tree]:,}", x + 170, y, align="right")
        y += 19
    for cluster in ring_clusters:
        found = flop_trees[cluster]
        picture.pie(x + 6, y + 8, shares(found), radius=6)
        picture.outline(x + 6, y + 8, radius=9)
        picture.text("ring cluster", x + 20, y)
        picture.text(f"{len(clusters[cluster])} cells, {sum(found.values())} flops on {len(found)} trees",
                     x + 20, y + 17, size=11, ink="#505050")
        y += 38
    if used:
        picture.used(x + 6, y + 8)
        picture.text("spares connected", x + 20, y)
        picture.text(f"{len(used):,}", x + 170, y, align="right")
        y += 19
    y += 15
    picture.text("Die edges", x, y, size=15, bold=True)
    y += 26
    for edge, names in interfaces.items():
        picture.text(edge, x, y)
        picture.text(names, x + 50, y)
        y += 19
    y += 14
    picture.text(f"from {os.path.relpath(os.environ['PICTURE_DEF'])}\ntap and fill cells left out\n"
                 f"one marker a spare cluster ({len(clusters)})\n{len(spares):,} spare cells", x, y, size=11, ink="#606060")
    picture.save(picture_path, "flow/picture_units.py")
    print(f"PICTURE {picture_path} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
