# Hand-off stream and abstract against the final DEF
# The DEF and the layer map are read here apart from flow/handoff_pins.py, so
# that a reading fault in the writer cannot hide in its check.
import os
import re
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

METALS = ("met1", "met2", "met3", "met4", "met5")
SHOWN = 8  # problems shown per kind

problems = {}


def problem(kind, text):
    problems.setdefault(kind, []).append(text)


def layer_map(path):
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
            sys.exit(f"check_handoff: {path} gives no drawing, pin and label purpose for {metal}")
    return purposes


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_def(path):
    """(units, die box, {port: {"direction", "use", "shapes": [(layer, box)]}})"""
    units = die = None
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
                        sys.exit(f"check_handoff: the DIEAREA of {path} is not a rectangle")
                    die = pya.Box(*numbers)
                elif words[:1] == ["PINS"]:
                    inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            else:
                text.append(line)
    if units is None or die is None or not text:
        sys.exit(f"check_handoff: {path} has no UNITS, DIEAREA or PINS")
    ports = {}
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        name = words[1]
        port = ports.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                port["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                port["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                shapes.append((layer, [int(words[i]) for i in (index + 1, index + 2, index + 5, index + 6)]))
                index += 8
            elif word in ("POLYGON", "VIA"):
                sys.exit(f"check_handoff: DEF pin {name} has a {word} shape, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x1, y1, x2, y2) in shapes:
                    ax, ay = orient(x1, y1, orientation)
                    bx, by = orient(x2, y2, orientation)
                    port["shapes"].append(
                        (layer, pya.Box(min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
                shapes = []
                index += 6
            else:
                index += 1
        if shapes:
            sys.exit(f"check_handoff: DEF pin {name} has a shape without a placement")
    return units, die, ports


def read_lef(path, macro, units):
    """{"size", "origin", "pins": {name: {"direction", "use", "shapes": [(layer, box)]}}, "obs": {layer: [box]}}"""
    tokens = []
    with open(path) as lef_file:
        for line in lef_file:
            tokens.extend(line.split("#", 1)[0].replace(";", " ; ").split())

    def to_dbu(word):
        return int(round(float(word) * units))

    result = {"size": None, "origin": (0, 0), "pins": {}, "obs": {}}
    found = False
    index = 0
    while index < len(tokens):
        if tokens[index] == "MACRO" and tokens[index + 1] == macro:
            found = True
            index += 2
            break
        index += 1
    if not found:
        sys.exit(f"check_handoff: {path} has no MACRO {macro}")

    def skip_statement(at):
        while tokens[at] != ";":
            at += 1
        return at + 1

    def geometry(at, target, closing):
        """Read LAYER/RECT statements up to a bare END; returns the index after it."""
        layer = None
        while True:
            word = tokens[at]
            if word == "END":
                return at + 1
            if word == "LAYER":
                layer = tokens[at + 1]
                at = skip_statement(at)
            elif word == "RECT":
                numbers = tokens[at + 1:at + 7]
                if numbers[0] == "MASK":
                    numbers = numbers[2:]
                x1, y1, x2, y2 = (to_dbu(word) for word in numbers[:4])
                target.append((layer, pya.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                at = skip_statement(at)
            elif word in ("POLYGON", "VIA"):
                problem("lef", f"{closing} has a {word}, which this check does not read")
                at = skip_statement(at)
            else:
                at = skip_statement(at)

    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == macro:
            break
        if word == "SIZE":
            result["size"] = (to_dbu(tokens[index + 1]), to_dbu(tokens[index + 3]))
            index = skip_statement(index)
        elif word == "ORIGIN":
            result["origin"] = (to_dbu(tokens[index + 1]), to_dbu(tokens[index + 2]))
            index = skip_statement(index)
        elif word == "PIN":
            name = tokens[index + 1]
            pin = result["pins"].setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                    index = skip_statement(index)
                elif tokens[index] == "USE":
                    pin["use"] = tokens[index + 1]
                    index = skip_statement(index)
                elif tokens[index] == "PORT":
                    index = geometry(index + 1, pin["shapes"], f"pin {name}")
                else:
                    index = skip_statement(index)
            index += 2
        elif word == "OBS":
            shapes = []
            index = geometry(index + 1, shapes, "OBS")
            for layer, box in shapes:
                result["obs"].setdefault(layer, []).append(box)
        else:
            index = skip_statement(index)
    return result


def box_text(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


top_name = os.environ["TOP"]
gds_path, lef_path, def_path = os.environ["CHECK_GDS"], os.environ["CHECK_LEF"], os.environ["CHECK_DEF"]
print(f"check_handoff: {gds_path} and {lef_path} against {def_path}")
purposes = layer_map(os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/tech/sky130A.map"))

layout = pya.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"check_handoff: FAIL, the stream has no cell {top_name}")
units = int(round(1 / layout.dbu))
dbu = layout.dbu
def_units, die, ports = read_def(def_path)
if def_units != units:
    sys.exit(f"check_handoff: FAIL, the DEF has {def_units} units per um and the stream {units}")
lef = read_lef(lef_path, top_name, units)
layers = {metal: {kind: layout.find_layer(*pair) for kind, pair in kinds.items()} for metal, kinds in purposes.items()}

# outline
bbox = top.bbox()
if lef["size"] is None:
    problem("outline", "the LEF macro has no SIZE")
else:
    width, height = lef["size"]
    ox, oy = lef["origin"]
    lef_box = pya.Box(-ox, -oy, width - ox, height - oy)
    if lef_box != die:
        problem("outline", f"LEF SIZE {box_text(lef_box, dbu)} differs from the DEF die {box_text(die, dbu)}")
    if bbox != lef_box:
        problem("outline", f"the stream cell's bounding box {box_text(bbox, dbu)} differs from the LEF SIZE "
                           f"{box_text(lef_box, dbu)}")

# pins of the LEF against the ports of the DEF
for name in sorted(set(lef["pins"]) - set(ports)):
    problem("pins", f"LEF pin {name} is no port of the DEF")
for name in sorted(ports):
    port = ports[name]
    pin = lef["pins"].get(name)
    if pin is None:
        problem("pins", f"port {name} has no LEF pin")
        continue
    if pin["direction"] != port["direction"]:
        problem("pins", f"port {name}: LEF direction {pin['direction']}, DEF {port['direction']}")
    if pin["use"] != port["use"]:
        problem("pins", f"port {name}: LEF use {pin['use']}, DEF {port['use']}")
    want = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in port["shapes"])
    have = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in pin["shapes"])
    if want != have:
        missing = [item for item in want if item not in have]
        extra = [item for item in have if item not in want]
        detail = []
        if missing:
            layer, *coords = missing[0]
            detail.append(f"DEF shape {layer} {box_text(pya.Box(*coords), dbu)} not in the LEF")
        if extra:
            layer, *coords = extra[0]
            detail.append(f"LEF shape {layer} {box_text(pya.Box(*coords), dbu)} not in the DEF")
        problem("pins", f"port {name}: LEF rectangles differ from the DEF ({len(missing)} missing, "
                        f"{len(extra)} extra): {'; '.join(detail)}")
    for layer, box in port["shapes"]:
        if layer not in METALS:
            problem("pins", f"port {name} has a shape on {layer}")
        elif port["use"] in ("POWER", "GROUND"):
            if layer != "met5":
                problem("pins", f"supply port {name} has a shape on {layer}, not met5")
        elif not (box.left == die.left or box.right == die.right or box.bottom == die.bottom or box.top == die.top):
            problem("pins", f"signal port {name} {layer} {box_text(box, dbu)} does not touch the outline")

# pin shapes, drawn metal and labels in the stream
for metal in METALS:
    want = {}
    for name, port in ports.items():
        for layer, box in port["shapes"]:
            if layer == metal:
                want.setdefault((box.left, box.bottom, box.right, box.top), set()).add(name)
    pin_layer, drawing_layer, label_layer = (layers[metal][kind] for kind in ("pin", "drawing", "label"))
    have = set()
    if pin_layer is not None:
        for shape in top.shapes(pin_layer).each():
            if shape.is_text():
                continue
            if not shape.is_box():
                problem("stream pins", f"{metal} pin purpose holds a shape that is not a rectangle: {shape}")
                continue
            box = shape.box
            have.add((box.left, box.bottom, box.right, box.top))
    for key in sorted(set(want) - have):
        problem("stream pins", f"port {'/'.join(sorted(want[key]))}: no {metal} pin shape "
                               f"{purposes[metal]['pin'][0]}/{purposes[metal]['pin'][1]} at {box_text(pya.Box(*key), dbu)}")
    for key in sorted(have - set(want)):
        problem("stream pins", f"{metal} pin shape at {box_text(pya.Box(*key), dbu)} is no port of the DEF")
    if want:
        pins = pya.Region([pya.Box(*key) for key in want])
        drawn = pya.Region()
        if drawing_layer is not None:
            for key in want:
                drawn.insert(pya.Region(top.begin_shapes_rec_touching(drawing_layer, pya.Box(*key))))
        bare = pins - drawn
        for polygon in bare.each():
            problem("stream pins", f"{metal} pin shape not covered on the drawing purpose at "
                                   f"{box_text(polygon.bbox(), dbu)}")

    # labels: each port on this metal needs one inside its shapes, and each
    # label must lie inside a shape of the port it names
    labelled = set()
    if label_layer is not None:
        for shape in top.shapes(label_layer).each():
            if not shape.is_text():
                continue
            text = shape.text
            point = pya.Point(text.x, text.y)
            port = ports.get(text.string)
            if port is None:
                problem("labels", f"{metal} label '{text.string}' at ({point.x * dbu:.3f} {point.y * dbu:.3f}) "
                                  f"names no port")
                continue
            if any(layer == metal and box.contains(point) for layer, box in port["shapes"]):
                labelled.add(text.string)
            else:
                problem("labels", f"{metal} label '{text.string}' at ({point.x * dbu:.3f} {point.y * dbu:.3f}) "
                                  f"lies outside the port's {metal} pin shapes")
    for name in sorted(ports):
        if any(layer == metal for layer, _ in ports[name]["shapes"]) and name not in labelled:
            problem("labels", f"port {name} has no {metal} label "
                              f"{purposes[metal]['label'][0]}/{purposes[metal]['label'][1]} inside its pin shape")

# obstructions
try:
    core = pya.Box(*(int(round(float(word) * units)) for word in os.environ["CORE_AREA"].split()))
except (KeyError, TypeError, ValueError):
    sys.exit("check_handoff: CORE_AREA must give the core rectangle in microns")
open_counts = {}
for metal in METALS:
    obstruction = pya.Region([box for box in lef["obs"].get(metal, [])])
    obstruction.merge()
    pins = pya.Region([box for pin in lef["pins"].values() for layer, box in pin["shapes"] if layer == metal])
    pins.merge()
    if metal != "met5" and not (pya.Region(core) - obstruction).is_empty():
        problem("obstructions", f"the LEF obstruction on {metal} leaves part of the core open")
    covered = pins & obstruction
    if not covered.is_empty():
        problem("obstructions", f"the LEF obstruction on {metal} covers pin shapes, first at "
                                f"{box_text(covered.bbox(), dbu)}")
    drawing_layer = layers[metal]["drawing"]
    opened = pya.Region(die) - obstruction
    count = 0
    if drawing_layer is not None:
        for area in opened.each():
            metal_here = pya.Region(top.begin_shapes_rec_touching(drawing_layer, area.bbox())) & pya.Region(area)
            metal_here.merge()
            count += metal_here.count()
            foreign = metal_here.not_interacting(pins)
            for polygon in foreign.each():
                problem("obstructions", f"{metal} metal at {box_text(polygon.bbox(), dbu)} is neither obstructed "
                                        f"nor part of a pin")
    open_counts[metal] = (opened.count(), count)

# result
total = sum(len(items) for items in problems.values())
signal = sum(1 for port in ports.values() if port["use"] not in ("POWER", "GROUND"))
print(f"check_handoff: {len(ports)} ports ({signal} signal, {len(ports) - signal} supply), "
      f"{sum(len(port['shapes']) for port in ports.values())} pin shapes, outline "
      f"{box_text(die, dbu)}")
print("check_handoff: open areas on " + ", ".join(
    f"{metal} {areas} with {pieces} pieces of pin metal" for metal, (areas, pieces) in open_counts.items()))
for kind, items in problems.items():
    print(f"FAIL {kind}: {len(items)} problem(s)")
    for item in items[:SHOWN]:
        print(f"  {item}")
    if len(items) > SHOWN:
        print(f"  ... and {len(items) - SHOWN} more")
if total:
    print(f"check_handoff: FAIL, {total} problem(s)")
    sys.exit(1)
print("check_handoff: PASS")
