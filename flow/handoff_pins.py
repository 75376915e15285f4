# Hand-off stream of pcc: every port with its pin shape, drawn metal and label
# The router at the next level reaches a port only through drawn metal, and
# some port shapes of the stream are on the pin purpose alone, so each pin
# shape also gets a copy on the drawing purpose.
import os
import re
import sys

import pya


# KLayout ends with status 0 and prints nothing on sys.exit(message), so a
# stop prints its reason and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


METALS = ("met1", "met2", "met3", "met4", "met5")


def layer_map(path):
    """{metal: {"drawing": (layer, datatype), "pin": ..., "label": ...}} from the PDK's KLayout map."""
    purposes = {}
    with open(path) as map_file:
        for line in map_file:
            words = line.split()
            if len(words) != 4:
                continue
            name, kinds, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name in METALS and "NET" in kinds:
                purposes.setdefault(name, {})["drawing"] = (number, datatype)
            elif name in METALS and kinds == ["LEFPIN", "PIN"]:
                purposes.setdefault(name, {})["pin"] = (number, datatype)
            elif name == "NAME":
                for kind in kinds:
                    metal, _, purpose = kind.partition("/")
                    if metal in METALS and purpose == "LABEL":
                        purposes.setdefault(metal, {})["label"] = (number, datatype)
    for metal in METALS:
        if set(purposes.get(metal, {})) != {"drawing", "pin", "label"}:
            fail(f"handoff: {path} gives no drawing, pin and label purpose for {metal}")
    return purposes


def orient(x, y, orientation):
    """A pin shape point turned by the DEF orientation of the pin."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def def_ports(path):
    """(dbu per micron, die box, {port: [(layer, box)]}) from the DEF, in DEF units."""
    units = die = None
    ports = {}
    text = []
    with open(path) as def_file:
        inside = False
        for line in def_file:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"handoff: the DIEAREA of {path} is not a rectangle")
                    die = pya.Box(*numbers)
                elif words[:1] == ["PINS"]:
                    inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            else:
                text.append(line)
    if units is None or die is None or not text:
        fail(f"handoff: {path} has no UNITS, DIEAREA or PINS")
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"handoff: cannot read the pin statement '{statement.strip()[:80]}'")
        name = words[1]
        shapes = []  # per port: (layer, box relative to the placement)
        placed = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                numbers = [int(words[i]) for i in (index + 1, index + 2, index + 5, index + 6)]
                shapes.append((layer, numbers))
                index += 8
            elif word in ("POLYGON", "VIA"):
                fail(f"handoff: pin {name} has a {word} shape, which this script does not place")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                placed.append((x, y, orientation, shapes))
                shapes = []
                index += 6
            else:
                index += 1
        if shapes or not placed:
            fail(f"handoff: pin {name} has a shape without a placement")
        for x, y, orientation, port_shapes in placed:
            for layer, (x1, y1, x2, y2) in port_shapes:
                ax, ay = orient(x1, y1, orientation)
                bx, by = orient(x2, y2, orientation)
                box = pya.Box(min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                ports.setdefault(name, []).append((layer, box))
    return units, die, ports


top_name = os.environ["TOP"]
purposes = layer_map(os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/tech/sky130A.map"))
units, die, ports = def_ports(os.environ["FINAL_DEF"])

layout = pya.Layout()
layout.read(os.environ["FINAL_GDS"])
top = layout.cell(top_name)
if top is None:
    fail("handoff: the stream has no cell " + top_name)
scale = units * layout.dbu
if abs(scale - round(scale)) > 1e-9 or round(scale) != 1:
    fail(f"handoff: the DEF unit ({units} per um) differs from the stream's ({1 / layout.dbu} per um)")

layers = {metal: {kind: layout.layer(*pair) for kind, pair in kinds.items()} for metal, kinds in purposes.items()}

# Expected pin shapes per metal, and the labels: one per shape of a port that
# no other shape of the same port contains.
expected = {metal: set() for metal in METALS}
labels = []
for name in sorted(ports):
    for layer, box in ports[name]:
        if layer not in METALS:
            fail(f"handoff: port {name} has a shape on {layer}, not a metal")
        expected[layer].add((box.left, box.bottom, box.right, box.top))
    seen = set()
    for layer, box in ports[name]:
        key = (layer, box.left, box.bottom, box.right, box.top)
        inside = any(other != box and other_layer == layer and other.contains(box.p1) and other.contains(box.p2)
                     for other_layer, other in ports[name])
        if key not in seen and not inside:
            seen.add(key)
            labels.append((name, layer, box))

added_pins = added_drawn = 0
for metal in METALS:
    pin_shapes = top.shapes(layers[metal]["pin"])
    present = set()
    for shape in pin_shapes.each():
        if not shape.is_box():
            fail(f"handoff: a {metal} pin shape is not a rectangle: {shape}")
        box = shape.box
        present.add((box.left, box.bottom, box.right, box.top))
    extra = present - expected[metal]
    if extra:
        fail(f"handoff: {len(extra)} {metal} pin shapes of the stream are no port of the DEF, first {sorted(extra)[0]}")
    for key in sorted(expected[metal] - present):
        pin_shapes.insert(pya.Box(*key))
        added_pins += 1

    drawn_shapes = top.shapes(layers[metal]["drawing"])
    drawn = set()
    for shape in drawn_shapes.each():
        if shape.is_box():
            box = shape.box
            drawn.add((box.left, box.bottom, box.right, box.top))
    for key in sorted(expected[metal] - drawn):
        drawn_shapes.insert(pya.Box(*key))
        added_drawn += 1

    # labels of the top cell on this metal, rebuilt from the DEF
    label_shapes = top.shapes(layers[metal]["label"])
    kept = [shape.polygon for shape in label_shapes.each() if not shape.is_text()]
    label_shapes.clear()
    for polygon in kept:
        label_shapes.insert(polygon)

for name, layer, box in labels:
    centre = box.center()
    top.shapes(layers[layer]["label"]).insert(pya.Text(name, pya.Trans(pya.Vector(centre.x, centre.y))))

print(f"handoff: {len(ports)} ports, {sum(len(keys) for keys in expected.values())} pin shapes "
      f"({added_pins} added on the pin purpose, {added_drawn} copied to the drawing purpose), "
      f"{len(labels)} labels")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(os.path.join(os.environ["HANDOFF_DIR"], top_name + ".gds"), options)
