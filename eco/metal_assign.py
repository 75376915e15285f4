#!/usr/bin/env python3
"""Places a mapped metal-only patch on the base's spare cells.

Each gate of the patch takes a free spare of the same cell (or of one that
can stand in for it), each flop a spare flop on the clock tree that the taps
name, and each tap the candidate net nearest to its loads. Cells start at the
spare nearest to what they connect to and then move or swap while the cost
falls: the wire, weighted by the clocks, and a buffer from the driver's
cluster for each net whose load is beyond its driver's, the spare gates being
the library's weakest. The buffers are then connected. The result is the
connection file of the patch step and a report of the spares used and left
and of the nets' estimated loads.
"""
import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

from cones import read_lef, read_liberty
from def_reader import read_def
from metal_netlist import Netlist

SPARE_RE = re.compile(r"^spare_c(\d+)_(\w+)$")
CLOCK_CELL_RE = re.compile(r"__(clkbuf|clkinv|clkdlybuf\w*|buf|inv|dlygate\w*)_\d+$")
FLOP_RE = re.compile(r"__s(e)?df[xr]tp_\d+$")
PLACEHOLDER_FLOP = "sky130_fd_sc_hd__dfxtp_1"
HD = "sky130_fd_sc_hd__"

# Spare cells that can stand in for a patch cell: the spare's pins, each on
# a pin of the patch cell or on the cluster's tie (0 or 1). The cell itself
# comes first, so it is taken where it is free.
SUBSTITUTES = {
    HD + "nand2_1": [(HD + "nand2_1", {"A": "A", "B": "B"}), (HD + "a21oi_1", {"A1": "A", "A2": "B", "B1": "0"}),
                     (HD + "o21ai_1", {"A1": "A", "A2": "0", "B1": "B"})],
    HD + "nor2_1": [(HD + "nor2_1", {"A": "A", "B": "B"}), (HD + "o21ai_1", {"A1": "A", "A2": "B", "B1": "1"}),
                    (HD + "a21oi_1", {"A1": "A", "A2": "1", "B1": "B"})],
    HD + "and2_1": [(HD + "and2_1", {"A": "A", "B": "B"}), (HD + "mux2_1", {"S": "A", "A1": "B", "A0": "0"})],
    HD + "or2_1": [(HD + "or2_1", {"A": "A", "B": "B"}), (HD + "mux2_1", {"S": "A", "A1": "1", "A0": "B"})],
    HD + "inv_2": [(HD + "inv_2", {"A": "A"}), (HD + "inv_8", {"A": "A"}), (HD + "xor2_1", {"A": "A", "B": "1"}),
                   (HD + "nand2_1", {"A": "A", "B": "1"}), (HD + "nor2_1", {"A": "A", "B": "0"})],
    HD + "inv_8": [(HD + "inv_8", {"A": "A"}), (HD + "inv_2", {"A": "A"})],
    HD + "buf_2": [(HD + "buf_2", {"A": "A"}), (HD + "buf_4", {"A": "A"}), (HD + "buf_8", {"A": "A"}),
                   (HD + "and2_1", {"A": "A", "B": "1"}), (HD + "or2_1", {"A": "A", "B": "0"}),
                   (HD + "mux2_1", {"A0": "A", "A1": "0", "S": "0"})],
    HD + "buf_4": [(HD + "buf_4", {"A": "A"}), (HD + "buf_8", {"A": "A"}), (HD + "buf_2", {"A": "A"})],
    HD + "buf_8": [(HD + "buf_8", {"A": "A"}), (HD + "buf_4", {"A": "A"}), (HD + "buf_2", {"A": "A"})],
}
OUTPUTS = {"X", "Y"}
# spare gates that serve as buffers with one input tied, for light loads
LIGHT = [HD + "and2_1", HD + "or2_1", HD + "mux2_1"]

# A spare gate is small and drives its wire slowly, so the cost of a net
# grows with the square of its length beyond this many um: two short nets
# are better than one long one.
LONG_NET = 80.0

# Each driver may load its net up to the capacitance at which its output
# transition at the slow corner reaches TARGET_SLEW ns from an input
# transition of INPUT_SLEW ns (the library's tables; the limit is 0.75), and
# never beyond its max_capacitance. A net's load is WIRE_CAP fF for each um
# of half perimeter (run 20's extracted nets gave 0.24) and its pins' own.
# A load beyond that costs ELEC_WEIGHT for each fF, and more as its square
# over ELEC_SCALE fF, far beyond the wire's own cost.
TARGET_SLEW = 0.60
INPUT_SLEW = 0.40
# A net that no buffer or inverter pair in its driver's cluster can take
# gets a lighter one as a relay where that holds the load within RELAY_SLEW
# ns.
RELAY_SLEW = 0.66
# the relays, strongest first
RELAYS = [HD + "buf_2", HD + "mux2_1", HD + "or2_1", HD + "and2_1"]
# A relay's load is judged on the mean wire capacitance of the change's
# extracted nets (0.21 to 0.23 fF a um of half perimeter for one to three
# loads), not on the planning value.
RELAY_WIRE_CAP = 0.22
WIRE_CAP = 0.26
BASE_PIN_CAP = 2.5
ELEC_WEIGHT = 2000.0
ELEC_SCALE = 5.0
TAP_HEADROOM = 40.0
TAP_FLOOR = 10.0
TAP_BUFFER_ROOM = 100.0
# The room of a base net is an estimate from its half perimeter: a tap is
# reported over it beyond TAP_SLACK fF.
TAP_SLACK = 10.0
# A load beyond a buf_8's costs as much as a missing buffer for each
# BEYOND_SCALE fF.
BEYOND_SCALE = 50.0

# A net over its driver's load takes a buffer from its driver's cluster,
# which costs BUFFER_COST (in um of wire); a cluster asked for more buffers
# than it has left costs OVERFLOW for each. The first search takes
# ANNEAL_STEPS steps, and each later round a quarter of that. A buffer in
# the cluster may stand up to a cluster's width from the driver, so a load
# is judged CLASS_MARGIN times larger when the kind of buffer is chosen.
ANNEAL_STEPS = 600000
BUFFER_ROUNDS = 4
CLASS_MARGIN = 1.15
# A cluster left with no buffer costs TIGHT of an overflow, so that later
# rounds find room.
TIGHT = 0.05
BUFFER_COST = 150.0
OVERFLOW = 200000.0

# um from the middle of the base nets that it reads, within which the cone
# of a flop on the fastest clock is kept
FAST_REACH = 250.0


def fail(message):
    print(f"metal assign: FAIL, {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.sub(r'[\\\s"]', "", text).split(",") if value]


def interpolate(xs, ys, x):
    """ys at x, linear between the points and beyond the ends."""
    for index in range(len(xs) - 1):
        if x <= xs[index + 1] or index == len(xs) - 2:
            span = xs[index + 1] - xs[index]
            return ys[index] + (ys[index + 1] - ys[index]) * (x - xs[index]) / span
    return ys[0]


def read_drive(paths, names, target=TARGET_SLEW):
    """For each cell named: the load in fF at which its slowest output
    transition reaches target ns from INPUT_SLEW (not beyond its outputs'
    max_capacitance), and its largest input pin capacitance in fF."""
    wanted = set(names)
    drive = {}
    for path in paths:
        text = open(path).read()
        units = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?', text)
        times = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            if not units or units.group(2) != "pf" or float(units.group(1)) != 1.0 or not times or times.group(1) != "ns":
                fail(f"{path}: units other than 1 pF and 1 ns")
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            body = re.split(r'\n\s*test_cell\s*\(', body)[0]
            pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            budget = None
            input_cap = 0.0
            for number, pin in enumerate(pins):
                chunk = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                if not direction:
                    fail(f"{path}: cell {name} pin {pin.group(1)} has no direction")
                if direction.group(1) == "input":
                    capacitance = re.search(r'\n\s*capacitance\s*:\s*([\d.eE+-]+)', chunk)
                    if not capacitance:
                        fail(f"{path}: cell {name} input {pin.group(1)} has no capacitance")
                    input_cap = max(input_cap, 1000.0 * float(capacitance.group(1)))
                    continue
                if direction.group(1) != "output":
                    continue
                limit = re.search(r'max_capacitance\s*:\s*([\d.eE+-]+)', chunk)
                tables = re.findall(r'(?:rise|fall)_transition\s*\([^)]*\)\s*\{([^}]*)\}', chunk)
                if not tables or not limit:
                    fail(f"{path}: cell {name} output {pin.group(1)} has no transition table or max_capacitance")
                load = float(limit.group(1))
                for table in tables:
                    slews = numbers(re.search(r'index_1\s*\(([^)]*)\)', table).group(1))
                    loads = numbers(re.search(r'index_2\s*\(([^)]*)\)', table).group(1))
                    values = numbers(re.search(r'values\s*\(([^)]*)\)', table).group(1))
                    if len(values) != len(slews) * len(loads):
                        fail(f"{path}: cell {name} has a transition table of {len(values)} values")
                    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
                    at_slew = [interpolate(slews, [row[column] for row in rows], INPUT_SLEW) for column in range(len(loads))]
                    if at_slew[0] >= target:
                        load = 0.0
                        continue
                    for column in range(len(loads) - 1):
                        if at_slew[column + 1] >= target or column == len(loads) - 2:
                            low, high = at_slew[column], at_slew[column + 1]
                            load = min(load, loads[column] + (loads[column + 1] - loads[column]) *
                                       (target - low) / (high - low))
                            break
                budget = load if budget is None else min(budget, load)
            if budget is None:
                fail(f"{path}: cell {name} has no output")
            drive[name] = (1000.0 * budget, input_cap)
    missing = wanted - set(drive)
    if missing:
        fail(f"no Liberty view of {' '.join(sorted(missing))}")
    return drive


SUMMARY_RE = re.compile(r"wire cost \d+ -> (\d+),.* (\d+) nets over their driver's load, (\d+) taps over their base "
                        r"nets' estimated room, seed (\d+)$")


def best_of(args):
    """Runs the search from seeds 1 to args.starts side by side and keeps the
    best: the fewest nets over their drivers' loads, then the fewest taps
    over their estimated room, then the lowest cost."""
    command = [sys.executable, "-B", __file__]
    for option, value in vars(args).items():
        if option in ("seed", "starts", "out", "report"):
            continue
        flag = "--" + ("def" if option == "def_file" else option)
        command += [flag] + ([str(item) for item in value] if isinstance(value, list) else [str(value)])
    runs = {}
    for seed in range(1, args.starts + 1):
        runs[seed] = subprocess.Popen(command + ["--seed", str(seed), "--out", f"{args.out}.{seed}",
                                                 "--report", f"{args.report}.{seed}"],
                                      stdout=subprocess.PIPE, text=True)
    results = []
    for seed, process in runs.items():
        output, _ = process.communicate()
        print(output, end="")
        if process.returncode != 0:
            fail(f"the search from seed {seed} ended with {process.returncode}")
        match = SUMMARY_RE.search(output.strip().splitlines()[-1])
        if not match or int(match.group(4)) != seed:
            fail(f"the search from seed {seed} printed no summary")
        results.append((int(match.group(2)), int(match.group(3)), int(match.group(1)), seed))
    over, taps_over, cost, seed = min(results)
    for seed_here in runs:
        if seed_here == seed:
            os.replace(f"{args.out}.{seed}", args.out)
            os.replace(f"{args.report}.{seed}", args.report)
        else:
            os.remove(f"{args.out}.{seed_here}")
            os.remove(f"{args.report}.{seed_here}")
    print(f"metal assign: kept the search from seed {seed} of {args.starts}: {over} nets over their drivers' loads, "
          f"{taps_over} taps over their base nets' estimated room, cost {cost}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="mapped patch netlist")
    parser.add_argument("--taps", required=True, help="JSON of eco/metal_taps.py")
    parser.add_argument("--def", dest="def_file", required=True, help="base DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=450.0, help="um from the patch's fixed points")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--out", required=True, help="connection file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1, help="seed of the search")
    parser.add_argument("--starts", type=int, default=1,
                        help="searches from seeds 1 to N, side by side; the one with the fewest nets over "
                             "their drivers' loads, then taps over their room, then the lowest cost, is kept")
    args = parser.parse_args()
    if args.starts > 1:
        best_of(args)
        return

    cells = read_liberty(args.liberty)
    masters = read_lef(args.lef)
    patch = Netlist(args.patch, masters, cells)
    taps = json.load(open(args.taps))
    components, nets = read_def(args.def_file)
    components = {name.replace("\\", ""): value for name, value in components.items()}
    nets = {name.replace("\\", ""): value for name, value in nets.items()}
    units = 1000.0

    def place(name):
        master, status, x, y, orient = components[name]
        return (x / units, y / units)

    # base connectivity
    net_of = {}
    pins_of = defaultdict(list)
    driver_of = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            instance = instance.replace("\\", "")
            net_of[(instance, pin)] = net
            pins_of[net].append((instance, pin))
            if instance != "PIN":
                master = components[instance][0]
                if masters[master]["pins"].get(pin) == "OUTPUT":
                    driver_of[net] = (instance, pin)

    def clock_root(net):
        for _ in range(64):
            if net not in driver_of:
                return "port " + net
            instance, pin = driver_of[net]
            master = components[instance][0]
            if not CLOCK_CELL_RE.search(master):
                return "cell " + instance
            net = net_of[(instance, "A")]
        fail(f"clock tree deeper than 64 from {net}")

    # spares and their clusters
    spares = {}
    for name in components:
        match = SPARE_RE.match(name.replace("\\", ""))
        if match:
            spares[name] = {"cluster": int(match.group(1)), "kind": match.group(2),
                            "master": components[name][0], "at": place(name)}
    for name, spare in spares.items():
        if FLOP_RE.search(spare["master"]):
            spare["clock"] = clock_root(net_of[(name, "CLK")])

    # fixed points of the patch's ports
    def net_points(net):
        return [place(instance) if instance != "PIN" else None for instance, _ in pins_of[net]]

    # A tap that the base has only in the other polarity gets a spare inverter.
    port_nets = {}
    inverted_ports = {}
    for port, found in taps["ports"].items():
        usable = [candidate["net"] for candidate in found if candidate["polarity"] == "true"]
        if usable:
            port_nets[port] = usable
        else:
            inverted_ports[port] = [candidate["net"] for candidate in found]
    drives = {port: tuple(pin) for port, pin in taps["drives"].items()}

    # A tap loads a base net, whose driver may have little to spare: where
    # a port has candidates whose drivers can take TAP_HEADROOM fF more than
    # their nets' estimated loads, only those are taken, and those of the
    # other polarity, behind a spare inverter, where only they can.
    def base_driver_master(net):
        if net not in driver_of:
            return None
        master = components[driver_of[net][0]][0]
        return master if master.startswith(HD) else None

    candidate_nets = sorted({candidate["net"] for found in taps["ports"].values() for candidate in found})
    base_drive = read_drive(args.liberty, sorted({master for master in map(base_driver_master, candidate_nets) if master}))

    def headroom(net):
        master = base_driver_master(net)
        if master is None:
            return float("inf")
        points = [point for point in net_points(net) if point]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        load = WIRE_CAP * (max(xs) - min(xs) + max(ys) - min(ys)) + BASE_PIN_CAP * (len(points) - 1)
        return base_drive[master][0] - load

    for port in sorted(port_nets):
        roomy = [net for net in port_nets[port] if headroom(net) >= TAP_HEADROOM]
        other = [candidate["net"] for candidate in taps["ports"][port] if candidate["polarity"] != "true"
                 and headroom(candidate["net"]) >= TAP_HEADROOM]
        if roomy:
            port_nets[port] = roomy
        elif other:
            del port_nets[port]
            inverted_ports[port] = other

    clock_ports = taps["clocks"]
    # patch cells that the fix puts on named spares
    places = taps.get("places", {})

    # patch cells
    gates = {}
    flops = {}
    for name, (master, pins) in patch.instances.items():
        if master == PLACEHOLDER_FLOP:
            clock = pins.get("CLK")
            if clock not in clock_ports:
                fail(f"flop {name} is clocked by {clock}, which no clock tap names")
            flops[name] = (master, pins)
        else:
            gates[name] = (master, pins)

    patch_nets = {net for _, pins in patch.instances.values() for net in pins.values()}
    for port, base_nets in inverted_ports.items():
        if port in patch_nets:
            source = "inverted " + port
            port_nets[source] = base_nets
            gates["tap_inverter " + port] = ("sky130_fd_sc_hd__inv_2", {"A": source, "Y": port})
    # A tap whose base nets have less than TAP_BUFFER_ROOM fF of room drives
    # the patch through a spare buffer (or an and2, or2 or mux2 as one).
    for port in sorted(port_nets):
        if port in patch_nets and max(headroom(net) for net in port_nets[port]) < TAP_BUFFER_ROOM:
            source = "tapped " + port
            port_nets[source] = port_nets.pop(port)
            gates["tap_buffer " + port] = (HD + "buf_2", {"A": source, "X": port})

    placed = {}
    for name in list(gates) + list(flops):
        key = re.sub(r"\$_\w+$", "", name)
        if key in places:
            placed[name] = places[key]
    missing = sorted(set(places) - {re.sub(r"\$_\w+$", "", name) for name in placed})
    if missing:
        fail(f"no patch cell {', '.join(missing)} for its named spare")

    # spare flops on the named clock, one root for each clock port
    wanted_roots = {port: clock["root"] for port, clock in clock_ports.items()}
    periods = {port: clock["period"] for port, clock in clock_ports.items()}

    # Candidates: spares of the same cell (or of a like one) within reach of
    # the patch's fixed points.
    # A tap with copies all over the die (a reset tree, say) does not say
    # where the patch is.
    fixed = []
    for port, net_names in port_nets.items():
        if len(net_names) > 8:
            continue
        for net in net_names:
            fixed += [point for point in net_points(net) if point]
    for instance, _ in drives.values():
        fixed.append(place(instance))
    centre = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))

    def within(spare):
        return min(math.dist(spare["at"], point) for point in fixed) <= args.reach

    free = defaultdict(list)
    for name, spare in spares.items():
        if within(spare):
            if FLOP_RE.search(spare["master"]):
                enable = "__sedf" in spare["master"]
                free["flop " + spare["clock"] + (" enable" if enable else "")].append(name)
            else:
                free[spare["master"]].append(name)

    def kinds(name):
        if name in flops:
            # An enable flop's setup time is several times a plain flop's,
            # so a flop on the fastest clock never takes one.
            port = flops[name][1]["CLK"]
            plain = "flop " + wanted_roots[port]
            if periods[port] == min(periods.values()):
                return [plain]
            return [plain, plain + " enable"]
        master = gates[name][0]
        return [kind for kind, _ in SUBSTITUTES.get(master, [(master, None)])]

    def pin_map(cell, spare):
        """The patch cell's pins as the spare takes them: spare pin -> patch pin, 0 or 1."""
        master, pins = gates[cell]
        for kind, mapping in SUBSTITUTES.get(master, [(master, None)]):
            if kind == spares[spare]["master"]:
                if mapping is None:
                    mapping = {pin: pin for pin in pins if pin not in OUTPUTS}
                output = "X" if "X" in masters[kind]["pins"] else "Y"
                patch_output = "X" if "X" in pins else "Y"
                return mapping, output, patch_output
        fail(f"spare {spare} cannot stand in for {cell}")

    # connectivity of the patch: net -> cells, fixed points
    members = defaultdict(set)
    for name, (master, pins) in list(gates.items()) + list(flops.items()):
        for pin, net in pins.items():
            if name in flops and pin == "CLK":
                continue
            members[net].add(name)

    def fixed_points(net):
        if net in port_nets:
            return [point for candidate in port_nets[net] for point in net_points(candidate) if point]
        if net in drives:
            return [place(drives[net][0])]
        return []

    anchors = {net: fixed_points(net) for net in members}

    # A net weighs more in the cone of a flop on a faster clock: the cube
    # of the slowest period over the period of the fastest flop it feeds.
    driven_by = {}
    for cell, (master, pins) in gates.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driven_by[net] = cell
    slowest = max(periods.values())
    fastest = min(periods.values())
    weight = defaultdict(lambda: 1.0)
    fast_points = {}
    for cell, (master, pins) in flops.items():
        factor = (slowest / periods[pins["CLK"]]) ** 3
        stack = [pins["D"]]
        seen = set()
        cone = {cell}
        points = []
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            weight[net] = max(weight[net], factor)
            if 0 < len(anchors.get(net, [])) <= 64:
                points += anchors[net]
            if net in driven_by:
                cone.add(driven_by[net])
                stack += [value for pin, value in gates[driven_by[net]][1].items() if pin not in OUTPUTS]
        # The cone of a flop on the fastest clock stays near the base nets
        # that it reads, where its whole cycle is spent.
        if periods[pins["CLK"]] == fastest and points:
            for member in cone:
                fast_points.setdefault(member, []).extend(points)
    assignment = {}

    # drive and load of each spare cell, and the base loads on each spare
    # flop's own output (the next cell of its scan chain)
    drive = read_drive(args.liberty, sorted({spare["master"] for spare in spares.values() if spare["kind"] != "tie"}))
    # A tap's room is its roomiest candidate's, and at least TAP_FLOOR fF:
    # a base net already at its driver's limit is the base's, and its tap
    # is kept short rather than left out of the search.
    relay_drive = read_drive(args.liberty, RELAYS, RELAY_SLEW)
    relays = set()

    def budget(cell):
        master = spares[assignment[cell]]["master"]
        return relay_drive[master][0] * WIRE_CAP / RELAY_WIRE_CAP if cell in relays else drive[master][0]

    tap_room = {port: max(TAP_FLOOR, max(headroom(net) for net in nets_here)) for port, nets_here in port_nets.items()}
    chain_loads = {}
    for name, spare in spares.items():
        if FLOP_RE.search(spare["master"]):
            q_net = net_of.get((name, "Q"))
            chain_loads[name] = [place(instance) for instance, pin in pins_of.get(q_net, [])
                                 if instance not in ("PIN", name)]

    # the patch cell that drives each net
    net_driver = {}
    for cell, (master, pins) in gates.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                net_driver[net] = cell
    for cell, (master, pins) in flops.items():
        net_driver[pins["Q"]] = cell

    def geometry(net):
        """Half perimeter in um, load in fF and the load beyond the driver's."""
        here = [cell for cell in members[net] if cell in assignment]
        points = [spares[assignment[cell]]["at"] for cell in here]
        driver = net_driver.get(net)
        if driver in assignment:
            points = points + chain_loads.get(assignment[driver], [])
        anchor = anchors[net]
        if anchor and points:
            centre_x = sum(x for x, _ in points) / len(points)
            centre_y = sum(y for _, y in points) / len(points)
            nearest = min(anchor, key=lambda point: abs(point[0] - centre_x) + abs(point[1] - centre_y))
            points = points + [nearest]
        if len(points) < 2:
            return 0.0, 0.0, 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if driver not in assignment:
            if net not in tap_room:
                return length, 0.0, 0.0
            load = WIRE_CAP * length + sum(drive[spares[assignment[cell]]["master"]][1] for cell in here)
            return length, load, max(0.0, load - tap_room[net])
        load = WIRE_CAP * length + sum(drive[spares[assignment[cell]]["master"]][1] for cell in here if cell != driver)
        load += BASE_PIN_CAP * (len(chain_loads.get(assignment[driver], [])) + (net in drives))
        return length, load, max(0.0, load - budget(driver))

    def pins_of_cell(cell):
        master, pins = gates[cell] if cell in gates else flops[cell]
        return [net for pin, net in pins.items() if not (cell in flops and pin == "CLK")]

    # First placement: each cell, those next to fixed points first, takes
    # the free spare nearest to the mean of its fixed points and of the
    # spares its neighbours already have.
    def target(cell):
        points = []
        for net in set(pins_of_cell(cell)):
            if len(anchors[net]) <= 64:
                points += anchors[net]
            points += [spares[assignment[other]]["at"] for other in members[net] if other in assignment]
        if not points:
            return centre
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # A stand-in costs a little, so the cell itself is taken where it is near.
    middles = {cell: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cell, points in fast_points.items()}

    def near_middle(cell, spare):
        return cell not in middles or math.dist(spares[spare]["at"], middles[cell]) <= FAST_REACH

    used = set()
    for cell, spare in sorted(placed.items()):
        if spare not in {name for kind in kinds(cell) for name in free[kind]}:
            fail(f"spare {spare} cannot take {cell} ({kinds(cell)[0]})")
        assignment[cell] = spare
        used.add(spare)
    order = sorted(list(gates) + list(flops),
                   key=lambda cell: (cell not in middles, -sum(0 < len(anchors[net]) <= 64 for net in pins_of_cell(cell)),
                                     cell))
    for cell in order:
        if cell in placed:
            continue
        point = target(cell)
        choices = [(rank, spare) for rank, kind in enumerate(kinds(cell)) for spare in free[kind]
                   if spare not in used and near_middle(cell, spare)]
        if not choices:
            choices = [(rank, spare) for rank, kind in enumerate(kinds(cell)) for spare in free[kind] if spare not in used]
        if not choices:
            fail(f"no free spare for {cell} ({kinds(cell)[0]}) within {args.reach} um")
        _, best = min(choices, key=lambda choice: math.dist(spares[choice[1]]["at"], point) + 40.0 * choice[0])
        assignment[cell] = best
        used.add(best)

    allowed = {cell: {spare for kind in kinds(cell) for spare in free[kind]} for cell in assignment}
    for cell, spare in placed.items():
        allowed[cell] = {spare}
    for cell in middles:
        near = {spare for spare in allowed[cell] if near_middle(cell, spare)}
        if assignment[cell] in near:
            allowed[cell] = near

    def compatible(cell, spare):
        return spare in allowed[cell]

    def half_perimeter(net):
        return geometry(net)[0]

    # Annealing: a cell moves to a free spare that can serve it, or swaps
    # with a cell whose spare it can take, and a longer wire is taken with a
    # chance that falls as the search cools. The seed is fixed, and sums run
    # in a fixed order, so a run repeats exactly (with PYTHONHASHSEED set).
    random_source = random.Random(args.seed)
    spare_owner = {spare: cell for cell, spare in assignment.items()}
    allowed_list = {cell: sorted(allowed[cell]) for cell in assignment}
    cells_list = sorted(assignment)
    cluster_spares = defaultdict(list)
    for name in sorted(spares):
        cluster_spares[spares[name]["cluster"]].append(name)
    cluster_at = {cluster: spares[names[0]]["at"] for cluster, names in cluster_spares.items()}

    def neighbourhood(cell):
        points = []
        for net in pins_of_cell(cell):
            points += [spares[assignment[other]]["at"] for other in members[net] if other != cell]
            if 0 < len(anchors[net]) <= 64:
                points += anchors[net]
        if not points:
            return spares[assignment[cell]]["at"]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # The cost of a placement: each net's wire (weighted by its clock), and
    # for each net whose load is beyond its driver's, a buffer from the
    # driver's cluster. A cluster offers as many buffers as it has free
    # buf_8, buf_4 and buf_2 cells, and pairs of a free inv_8 behind a free
    # inv_2 or nand2; a cluster asked for more costs OVERFLOW for each
    # buffer missing, and a load beyond a buf_8's costs as the wire's excess
    # did.
    reachable = {name for kind in free for name in free[kind]}
    strong = drive[HD + "buf_8"][0]

    def wire_cost(net):
        length, load, excess = geometry(net)
        value = weight[net] * (length + length * length / LONG_NET)
        if excess > 0.0:
            if net_driver.get(net) not in assignment:
                # a base net: its driver takes the whole excess
                return value + ELEC_WEIGHT * (excess + excess * excess / ELEC_SCALE)
            value += BUFFER_COST + OVERFLOW * max(0.0, load - strong) / BEYOND_SCALE
        return value

    light_load = min(drive[master][0] for master in LIGHT)
    medium_load = drive[HD + "buf_2"][0]
    # Clusters of release 1.4 and later have buf_4s; a base without them
    # plans as before.
    has_buf4 = any(spare["master"] == HD + "buf_4" for spare in spares.values())
    large_load = drive[HD + "buf_4"][0] if has_buf4 else medium_load

    def needs(net):
        """None, or the driver's cluster and the buffer that the load needs:
        0 where an and2, or2 or mux2 serves, 1 a buf_2, 2 a buf_4, 3 a
        buf_8."""
        driver = net_driver.get(net)
        if driver is None or driver not in assignment:
            return None
        _, load, excess = geometry(net)
        if excess <= 0.0:
            return None
        load *= CLASS_MARGIN
        level = (load > light_load) + (load > medium_load) + (load > large_load)
        return spares[assignment[driver]]["cluster"], level

    def supply(cluster):
        """Buffers left in a cluster, for the strongest need and down: buf_8s
        and pairs of an inv_8 behind a nand2 or an inv_2, then buf_4s, then
        buf_2s and pairs of an inv_2 behind a nand2, nor2 or xor2, then the
        rest."""
        left = Counter(spares[name]["master"] for name in cluster_spares[cluster]
                       if name in reachable and name not in spare_owner)
        pairs = min(left[HD + "inv_8"], left[HD + "inv_2"] + left[HD + "nand2_1"])
        nand_used = min(left[HD + "nand2_1"], pairs)
        inverters_left = left[HD + "inv_2"] - (pairs - nand_used)
        weak_pairs = min(inverters_left, left[HD + "nand2_1"] - nand_used + left[HD + "nor2_1"] + left[HD + "xor2_1"])
        big = left[HD + "buf_8"] + pairs
        large = big + left[HD + "buf_4"]
        medium = large + left[HD + "buf_2"] + weak_pairs
        return big, large, medium, medium + sum(left[master] for master in LIGHT)

    need_of = {}
    demand = Counter()

    def count(need, step):
        if need is not None:
            demand[(need[0], need[1])] += step

    def reset_needs():
        need_of.clear()
        demand.clear()
        for net in members:
            need_of[net] = needs(net)
            count(need_of[net], 1)

    def overflow(clusters):
        value = 0
        for cluster in clusters:
            big_left, large_left, medium_left, all_left = supply(cluster)
            big = demand[(cluster, 3)]
            large = big + demand[(cluster, 2)]
            medium = large + demand[(cluster, 1)]
            value += max(0, big - big_left) + max(0, large - large_left) + max(0, medium - medium_left) + \
                max(0, medium + demand[(cluster, 0)] - all_left) + \
                TIGHT * max(0, medium + demand[(cluster, 0)] - all_left + 1)
        return value

    def place_cost():
        return sum(wire_cost(net) for net in members) + OVERFLOW * overflow(cluster_spares)

    def trial(cell, spare, penalty):
        """Moves cell to spare (swapping with its owner); returns the change
        in cost and a function that undoes the move."""
        current_spare = assignment[cell]
        other = spare_owner.get(spare)
        touched = set(pins_of_cell(cell)) | (set(pins_of_cell(other)) if other else set())
        clusters = {spares[spare]["cluster"], spares[current_spare]["cluster"]}
        clusters |= {need_of[net][0] for net in touched if need_of[net] is not None}
        old_cost = sum(wire_cost(net) for net in touched) + penalty * overflow(clusters)
        old_needs = {net: need_of[net] for net in touched}
        assignment[cell] = spare
        spare_owner[spare] = cell
        if other is not None:
            assignment[other] = current_spare
            spare_owner[current_spare] = other
        else:
            del spare_owner[current_spare]
        for net in touched:
            count(need_of[net], -1)
            need_of[net] = needs(net)
            count(need_of[net], 1)
            if need_of[net] is not None:
                clusters.add(need_of[net][0])
        new_cost = sum(wire_cost(net) for net in touched) + penalty * overflow(clusters)

        def undo():
            for net in touched:
                count(need_of[net], -1)
                need_of[net] = old_needs[net]
                count(need_of[net], 1)
            assignment[cell] = current_spare
            spare_owner[current_spare] = cell
            if other is not None:
                assignment[other] = spare
                spare_owner[spare] = other
            else:
                del spare_owner[spare]
        return new_cost - old_cost, undo

    def movable(cell, spare):
        if spare == assignment[cell]:
            return False
        other = spare_owner.get(spare)
        return other is None or compatible(other, assignment[cell])

    def anneal(steps, temperature, radius_start, first_penalty):
        cooling = (1.0 / 2000.0) ** (1.0 / steps)
        for step in range(steps):
            # the overflow's weight grows as the search cools
            penalty = OVERFLOW * min(1.0, first_penalty + 2.0 * step / steps)
            cell = random_source.choice(cells_list)
            radius = 60.0 + radius_start * (1.0 - step / steps)
            point = neighbourhood(cell) if random_source.random() < 0.7 else spares[assignment[cell]]["at"]
            nearby = [name for cluster, at in cluster_at.items() if math.dist(at, point) <= radius
                      for name in cluster_spares[cluster] if name in allowed[cell]]
            if nearby:
                spare = random_source.choice(nearby)
                if movable(cell, spare):
                    delta, undo = trial(cell, spare, penalty)
                    if delta > 0 and random_source.random() >= math.exp(-delta / temperature):
                        undo()
            temperature *= cooling

    # then moves and swaps while the cost falls
    def polish():
        for _ in range(10):
            improved = False
            for cell in cells_list:
                best = None
                for spare in allowed_list[cell]:
                    if not movable(cell, spare):
                        continue
                    delta, undo = trial(cell, spare, OVERFLOW)
                    undo()
                    if delta < -1e-6 and (best is None or delta < best[0]):
                        best = (delta, spare)
                if best:
                    trial(cell, best[1], OVERFLOW)
                    improved = True
            if not improved:
                break

    # The temperature starts at half the mean wire cost of a net, so that
    # the weights of the faster clocks do not freeze the search.
    reset_needs()
    before = place_cost()
    start_temperature = 0.5 * sum(weight[net] * (geometry(net)[0] + geometry(net)[0] ** 2 / LONG_NET)
                                  for net in members) / max(1, len(members))
    anneal(ANNEAL_STEPS, start_temperature, 400.0, 0.05)
    polish()

    # Buffers: each net over its driver's load gets a buffer from the
    # driver's cluster (a buf_8 for the longer nets, else a buf_2 first),
    # or an inv_2 or nand2 and an inv_8 behind it; the buffer then takes
    # the loads, and the driver drives only the buffer.
    buffered = 0
    unbuffered = []

    def cluster_free(cluster, masters, near):
        """Free spares of the masters in a cluster, in the order of the
        masters and then by distance from a point."""
        return sorted((name for name in cluster_spares[cluster] if name in reachable and name not in spare_owner
                       and spares[name]["master"] in masters),
                      key=lambda name: (masters.index(spares[name]["master"]), math.dist(spares[name]["at"], near)))

    def insert_buffer(net):
        driver = net_driver[net]
        loads = sorted(cell for cell in members[net] if cell != driver)
        cluster = spares[assignment[driver]]["cluster"]
        length, load, _ = geometry(net)
        need = (load * CLASS_MARGIN > light_load) + (load * CLASS_MARGIN > medium_load) + \
            (load * CLASS_MARGIN > large_load)
        order = ([] if need else LIGHT) + ([HD + "buf_2"] if need < 2 else []) + \
            ([HD + "buf_4"] if need < 3 else []) + [HD + "buf_8"]
        number = buffered
        output = f"{net} buffered {number}"
        stages = []
        at = spares[assignment[driver]]["at"]
        single = cluster_free(cluster, order, at)
        # else an inverter pair: the strong one second, behind a nand2 or an
        # inv_2 (an inv_8's input is too heavy for the weaker gates)
        pair = None
        for second in [] if single else cluster_free(cluster, [HD + "inv_8"] if need >= 2 else [HD + "inv_2", HD + "inv_8"], at):
            if spares[second]["master"] == HD + "inv_8":
                first = cluster_free(cluster, [HD + "nand2_1", HD + "inv_2"], at)
            else:
                first = cluster_free(cluster, [HD + "nand2_1", HD + "nor2_1", HD + "xor2_1", HD + "inv_2"], at)
            first = [name for name in first if name != second]
            if first:
                pair = (first[0], second)
                break
        # else a lighter buffer that holds the load within RELAY_SLEW ns, as
        # a relay
        relay = [] if single or pair else [name for name in cluster_free(cluster, RELAYS, at)
                                           if relay_drive[spares[name]["master"]][0] >= load * RELAY_WIRE_CAP / WIRE_CAP]
        if single or relay:
            stages.append((f"buffer {number}", HD + "buf_2", {"A": net, "X": output}, (single or relay)[0]))
            if relay:
                relays.add(f"buffer {number}")
        elif pair:
            middle_net = f"{net} inverted {number}"
            stages.append((f"buffer {number} first", HD + "inv_2", {"A": net, "Y": middle_net}, pair[0]))
            stages.append((f"buffer {number}", HD + "inv_8", {"A": middle_net, "Y": output}, pair[1]))
        else:
            return False
        for cell in loads:
            pins = gates[cell][1] if cell in gates else flops[cell][1]
            for pin in [pin for pin, value in pins.items() if value == net and not (cell in flops and pin == "CLK")]:
                pins[pin] = output
        last = stages[-1][0]
        members[output] = set(loads) | {last}
        members[net] = {driver, stages[0][0]}
        net_driver[output] = last
        if len(stages) == 2:
            middle = stages[0][2]["Y"]
            members[middle] = {stages[0][0], last}
            anchors[middle] = []
            weight[middle] = weight[net]
            net_driver[middle] = stages[0][0]
        anchors[output] = anchors[net]
        weight[output] = weight[net]
        anchors[net] = []
        if net in drives:
            drives[output] = drives.pop(net)
        for cell, master, pins, spare in stages:
            gates[cell] = (master, pins)
            assignment[cell] = spare
            spare_owner[spare] = cell
            allowed[cell] = {spare}
            allowed_list[cell] = [spare]
            cells_list.append(cell)
        return True

    def over():
        return [net for net in sorted(members) if net in net_driver and net_driver[net] in assignment
                and geometry(net)[2] > 0.0]

    # Nets still over after that: the placement goes on around the buffers,
    # which stay where they are, and those nets take buffers; at most
    # BUFFER_ROUNDS times.
    for round_number in range(BUFFER_ROUNDS):
        if round_number:
            reset_needs()
            anneal(ANNEAL_STEPS // 4, 0.05 * start_temperature, 150.0, 1.0)
            polish()
        unbuffered = []
        print(f"metal assign: round {round_number + 1}, {sum(need is not None for need in need_of.values())} nets "
              f"need buffers, {overflow(cluster_spares)} more than their clusters have")
        for net in sorted(over(), key=lambda net: -geometry(net)[1]):
            if insert_buffer(net):
                buffered += 1
            else:
                unbuffered.append(net)
        if not over():
            break
    taps_over = [net for net in sorted(tap_room) if net in members and geometry(net)[2] > TAP_SLACK]
    nets_over = over()
    print(f"metal assign: {buffered} buffers placed ({len(relays)} as relays), {len(unbuffered)} nets found no buffer in their driver's cluster, "
          f"{len(nets_over)} nets over their driver's load, {len(taps_over)} taps over their base nets' room, "
          f"seed {args.seed}")
    after = place_cost()

    # the tap nets nearest to their loads, among those with room for them
    tap_choice = {}
    for port in port_nets:
        if port not in members:
            continue
        points = [spares[assignment[cell]]["at"] for cell in members[port]]
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)

        def distance(net):
            return min((abs(p[0] - centre_x) + abs(p[1] - centre_y)) for p in net_points(net) if p)
        added = sum(drive[spares[assignment[cell]]["master"]][1] for cell in members[port])
        tap_choice[port] = min(port_nets[port],
                               key=lambda net: (WIRE_CAP * distance(net) + added > headroom(net), distance(net)))

    # connection file
    lines = ["# written by eco/metal_assign.py"]
    net_name = {}
    for net in members:
        if net in tap_choice:
            net_name[net] = tap_choice[net]
        elif net in ("1'b0", "1'b1"):
            net_name[net] = net
    for cell, (master, pins) in flops.items():
        spare = assignment[cell]
        net_name[pins["Q"]] = net_of[(spare, "Q")]
    for net in members:
        if net not in net_name:
            net_name[net] = args.prefix + re.sub(r"[^\w]", "_", net).strip("_")
            lines.append(f"net {net_name[net]}")

    def cluster_net(spare, level):
        return f"spare_c{spares[spare]['cluster']}_{'hi' if level == '1' else 'lo'}"

    for cell in sorted(assignment):
        spare = assignment[cell]
        if cell in flops:
            master, pins = flops[cell]
            lines.append(f"connect {spare} D {net_name[pins['D']]}")
            if spares[spare]["master"].startswith(HD + "sedfxtp"):
                lines.append(f"connect {spare} DE {cluster_net(spare, '1')}")
            continue
        master, pins = gates[cell]
        mapping, output, patch_output = pin_map(cell, spare)
        for spare_pin, source in sorted(mapping.items()):
            if source in ("0", "1"):
                target_net = cluster_net(spare, source)
            else:
                target_net = net_name[pins[source]]
                if target_net in ("1'b0", "1'b1"):
                    target_net = cluster_net(spare, target_net[-1])
            lines.append(f"connect {spare} {spare_pin} {target_net}")
        lines.append(f"connect {spare} {output} {net_name[pins[patch_output]]}")
    for port, (instance, pin) in sorted(drives.items()):
        lines.append(f"connect {instance} {pin} {net_name[port]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # report: spares used and left, by cell and cluster
    reach_count = Counter(spares[s]["master"] for kind in free for s in free[kind])
    used_count = Counter(spares[s]["master"] for s in assignment.values())
    all_count = Counter(spare["master"] for spare in spares.values())
    with open(args.report, "w") as handle:
        handle.write(f"spare cells used: {len(assignment)} ({len(gates)} gates, {buffered} of them buffers, {len(flops)} flops) "
                     f"of {len(spares)}, in {len(set(spares[s]['cluster'] for s in assignment.values()))} clusters\n")
        handle.write(f"wire cost (half perimeter, and its square over {LONG_NET:.0f} um): {before:.0f} first, "
                     f"{after:.0f} placed; half perimeter {sum(half_perimeter(net) for net in members):.0f} um\n\n")
        handle.write(f"{'cell':32} {'base':>6} {'in reach':>9} {'used':>6} {'left':>6}\n")
        for master in sorted(all_count):
            handle.write(f"{master:32} {all_count[master]:6d} {reach_count[master]:9d} {used_count[master]:6d} "
                         f"{all_count[master] - used_count[master]:6d}\n")
        handle.write("\npatch cell -> spare (cluster, x um, y um)\n")
        for cell in sorted(assignment):
            spare = assignment[cell]
            x, y = spares[spare]["at"]
            handle.write(f"{cell:48} {spare:24} c{spares[spare]['cluster']:<3d} {x:8.1f} {y:8.1f}\n")
        handle.write("\nlongest nets (half perimeter um: cells)\n")
        for net in sorted(members, key=half_perimeter, reverse=True)[:15]:
            handle.write(f"{half_perimeter(net):7.0f} {net}: {' '.join(sorted(members[net]))}\n")
        handle.write(f"\nloads at the slow corner (estimated: {WIRE_CAP} fF a um of half perimeter and the pins; "
                     f"a driver's limit is its load at {TARGET_SLEW} ns from {INPUT_SLEW} ns)\n")
        handle.write(f"nets over their driver's load: {len(nets_over)}; taps over their base nets' estimated room: "
                     f"{len(taps_over)}\n")
        def limit(net):
            if net_driver.get(net) in assignment:
                master = spares[assignment[net_driver[net]]]["master"]
                return budget(net_driver[net]), master[len(HD):] + (" as a relay" if net_driver[net] in relays else "")
            return tap_room[net], "base net, its room"
        ranked = sorted((net for net in members if net_driver.get(net) in assignment or net in tap_room),
                        key=lambda net: geometry(net)[1] - limit(net)[0], reverse=True)
        for net in ranked[:15]:
            length, load, _ = geometry(net)
            room, what = limit(net)
            handle.write(f"{load:7.1f} fF of {room:6.1f} ({what}, {length:5.0f} um) {net}\n")
        handle.write("\ntaps\n")
        for port in sorted(tap_choice):
            handle.write(f"{port:24} {tap_choice[port]}\n")
    print(f"metal assign: {len(gates)} gates ({buffered} buffers) and {len(flops)} flops on spares of "
          f"{len(set(spares[s]['cluster'] for s in assignment.values()))} clusters, "
          f"wire cost {before:.0f} -> {after:.0f}, half perimeter {sum(half_perimeter(net) for net in members):.0f} um, "
          f"longest net {max(half_perimeter(net) for net in members):.0f} um, "
          f"{len(nets_over)} nets over their driver's load, {len(taps_over)} taps over their base nets' estimated room, "
          f"seed {args.seed}")


if __name__ == "__main__":
    main()
