#!/usr/bin/env python3
"""Places a mapped metal-only patch on the base's spare cells.

Each gate of the patch takes a free spare of the same cell, each flop a spare
flop on the clock tree that the taps name, and each tap the candidate net
nearest to its loads. Cells start at the spare nearest to what they connect
to and then move or swap while the total half-perimeter wire length falls.
The result is the connection file of the patch step and a report of the
spares used and left.
"""
import argparse
import json
import math
import random
import re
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
    HD + "nand2_1": [(HD + "nand2_1", {"A": "A", "B": "B"}), (HD + "a21oi_1", {"A1": "A", "A2": "B", "B1": "0"})],
    HD + "nor2_1": [(HD + "nor2_1", {"A": "A", "B": "B"}), (HD + "o21ai_1", {"A1": "A", "A2": "B", "B1": "1"})],
    HD + "and2_1": [(HD + "and2_1", {"A": "A", "B": "B"}), (HD + "mux2_1", {"S": "A", "A1": "B", "A0": "0"})],
    HD + "or2_1": [(HD + "or2_1", {"A": "A", "B": "B"}), (HD + "mux2_1", {"S": "A", "A1": "1", "A0": "B"})],
    HD + "inv_2": [(HD + "inv_2", {"A": "A"}), (HD + "inv_8", {"A": "A"}), (HD + "xor2_1", {"A": "A", "B": "1"}),
                   (HD + "nand2_1", {"A": "A", "B": "1"}), (HD + "nor2_1", {"A": "A", "B": "0"})],
    HD + "buf_2": [(HD + "buf_2", {"A": "A"}), (HD + "buf_8", {"A": "A"})],
    HD + "buf_8": [(HD + "buf_8", {"A": "A"}), (HD + "buf_2", {"A": "A"})],
}
OUTPUTS = {"X", "Y"}

# A spare gate is small and drives its wire slowly, so the cost of a net
# grows with the square of its length beyond this many um: two short nets
# are better than one long one.
LONG_NET = 80.0

# A net that a patch cell drives over more than this many um gets a spare
# buffer within BUFFER_NEAR um of its driver, where there is one.
BUFFER_AT = 90.0
BUFFER_NEAR = 120.0

# um from the middle of the base nets that it reads, within which the cone
# of a flop on the fastest clock is kept
FAST_REACH = 250.0


def fail(message):
    print(f"metal assign: FAIL, {message}")
    sys.exit(1)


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
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    masters = read_lef(args.lef)
    patch = Netlist(args.patch, masters, cells)
    taps = json.load(open(args.taps))
    components, nets = read_def(args.def_file)
    components = {name.replace("\\", ""): value for name, value in components.items()}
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
    clock_ports = taps["clocks"]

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

    def kinds_of_master(master):
        return [kind for kind, _ in SUBSTITUTES.get(master, [(master, None)])]

    def driver_pin(cell, net):
        if cell in flops:
            return flops[cell][1].get("Q") == net
        master, pins = gates[cell]
        return any(value == net and pin in OUTPUTS for pin, value in pins.items())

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

    def cost(net, moved=None):
        points = [assignment[cell] if cell != moved[0] else moved[1] for cell in members[net]] if moved \
            else [assignment[cell] for cell in members[net] if cell in assignment]
        points = [spares[spare]["at"] for spare in points]
        anchor = anchors[net]
        if anchor and points:
            centre_x = sum(x for x, _ in points) / len(points)
            centre_y = sum(y for _, y in points) / len(points)
            nearest = min(anchor, key=lambda point: abs(point[0] - centre_x) + abs(point[1] - centre_y))
            points = points + [nearest]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        return weight[net] * (length + length * length / LONG_NET)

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
    order = sorted(list(gates) + list(flops),
                   key=lambda cell: (cell not in middles, -sum(0 < len(anchors[net]) <= 64 for net in pins_of_cell(cell)),
                                     cell))
    for cell in order:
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
    for cell in middles:
        near = {spare for spare in allowed[cell] if near_middle(cell, spare)}
        if assignment[cell] in near:
            allowed[cell] = near

    def compatible(cell, spare):
        return spare in allowed[cell]

    def half_perimeter(net):
        cost_value = cost(net) / weight[net]
        return LONG_NET * (math.sqrt(1.0 + 4.0 * cost_value / LONG_NET) - 1.0) / 2.0

    def total():
        return sum(cost(net) for net in members)

    # Annealing: a cell moves to a free spare that can serve it, or swaps
    # with a cell whose spare it can take, and a longer wire is taken with a
    # chance that falls as the search cools. The seed is fixed, and sums run
    # in a fixed order, so a run repeats exactly (with PYTHONHASHSEED set).
    before = total()
    random_source = random.Random(1)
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

    # The temperature starts at half the mean cost of a net, so that the
    # weights of the faster clocks do not freeze the search.
    steps = 200000
    temperature = 0.5 * before / max(1, len(members))
    cooling = (1.0 / 2000.0) ** (1.0 / steps)
    for step in range(steps):
        cell = random_source.choice(cells_list)
        radius = 60.0 + 400.0 * (1.0 - step / steps)
        point = neighbourhood(cell) if random_source.random() < 0.7 else spares[assignment[cell]]["at"]
        nearby = [name for cluster, at in cluster_at.items() if math.dist(at, point) <= radius
                  for name in cluster_spares[cluster] if name in allowed[cell]]
        if not nearby:
            temperature *= cooling
            continue
        spare = random_source.choice(nearby)
        current_spare = assignment[cell]
        if spare == current_spare:
            temperature *= cooling
            continue
        other = spare_owner.get(spare)
        if other is not None and not compatible(other, current_spare):
            temperature *= cooling
            continue
        touched = set(pins_of_cell(cell)) | (set(pins_of_cell(other)) if other else set())
        old_cost = sum(cost(net) for net in touched)
        assignment[cell] = spare
        if other is not None:
            assignment[other] = current_spare
        delta = sum(cost(net) for net in touched) - old_cost
        if delta <= 0 or random_source.random() < math.exp(-delta / temperature):
            spare_owner[spare] = cell
            if other is not None:
                spare_owner[current_spare] = other
            else:
                del spare_owner[current_spare]
        else:
            assignment[cell] = current_spare
            if other is not None:
                assignment[other] = spare
        temperature *= cooling

    # then moves and swaps while the wire length falls
    def polish():
        for _ in range(10):
            improved = False
            for cell in cells_list:
                nets_here = set(pins_of_cell(cell))
                best = None
                for spare in allowed_list[cell]:
                    current_spare = assignment[cell]
                    if spare == current_spare:
                        continue
                    other = spare_owner.get(spare)
                    if other is not None and not compatible(other, current_spare):
                        continue
                    touched = nets_here | (set(pins_of_cell(other)) if other else set())
                    old_cost = sum(cost(net) for net in touched)
                    assignment[cell] = spare
                    if other is not None:
                        assignment[other] = current_spare
                    gain = old_cost - sum(cost(net) for net in touched)
                    assignment[cell] = current_spare
                    if other is not None:
                        assignment[other] = spare
                    if gain > 1e-6 and (best is None or gain > best[0]):
                        best = (gain, spare, other)
                if best:
                    _, spare, other = best
                    current_spare = assignment[cell]
                    assignment[cell] = spare
                    spare_owner[spare] = cell
                    if other is not None:
                        assignment[other] = current_spare
                        spare_owner[current_spare] = other
                    else:
                        del spare_owner[current_spare]
                    improved = True
            if not improved:
                break

    polish()

    # Buffers: a long net that a patch cell drives gets a spare buffer next
    # to its driver, which then drives only the buffer, and the buffer takes
    # the loads. The spare gates are small, and a long wire on one of them
    # costs nanoseconds.
    buffered = 0
    for net in sorted(members, key=half_perimeter, reverse=True):
        if half_perimeter(net) < BUFFER_AT or net in port_nets or net in ("1'b0", "1'b1"):
            continue
        drivers = [cell for cell in members[net] if driver_pin(cell, net)]
        loads = [cell for cell in members[net] if cell not in drivers]
        if len(drivers) != 1 or not loads:
            continue
        driver = drivers[0]
        choices = [(rank, spare) for rank, kind in enumerate(kinds_of_master(HD + "buf_8"))
                   for spare in free[kind] if spare not in spare_owner]
        if not choices:
            break
        at = spares[assignment[driver]]["at"]
        _, spare = min(choices, key=lambda choice: math.dist(spares[choice[1]]["at"], at) + 40.0 * choice[0])
        output = f"{net} buffered"
        stages = []
        if math.dist(spares[spare]["at"], at) <= BUFFER_NEAR:
            stages.append((f"buffer {net}", HD + "buf_8", {"A": net, "X": output}, spare))
        else:
            # two inverters, the second a strong one, where no buffer is near
            first = [name for name in free[HD + "inv_2"] + free[HD + "inv_8"] if name not in spare_owner]
            second = [name for name in free[HD + "inv_8"] if name not in spare_owner]
            if not first or not second:
                continue
            near_first = min(first, key=lambda name: math.dist(spares[name]["at"], at))
            near_second = min([name for name in second if name != near_first],
                              key=lambda name: math.dist(spares[name]["at"], at), default=None)
            if near_second is None or max(math.dist(spares[near_first]["at"], at),
                                          math.dist(spares[near_second]["at"], at)) > BUFFER_NEAR:
                continue
            middle_net = f"{net} inverted"
            stages.append((f"buffer {net} first", HD + "inv_2", {"A": net, "Y": middle_net}, near_first))
            stages.append((f"buffer {net}", HD + "inv_8", {"A": middle_net, "Y": output}, near_second))
        for cell in loads:
            pins = gates[cell][1] if cell in gates else flops[cell][1]
            for pin in [pin for pin, value in pins.items() if value == net]:
                pins[pin] = output
        last = stages[-1][0]
        members[output] = set(loads) | {last}
        members[net] = {driver, stages[0][0]}
        if len(stages) == 2:
            members[stages[0][2]["Y"]] = {stages[0][0], last}
            anchors[stages[0][2]["Y"]] = []
            weight[stages[0][2]["Y"]] = weight[net]
        anchors[output] = anchors[net]
        weight[output] = weight[net]
        anchors[net] = []
        if net in drives:
            drives[output] = drives.pop(net)
        for cell, master, pins, spare in stages:
            gates[cell] = (master, pins)
            assignment[cell] = spare
            spare_owner[spare] = cell
            allowed[cell] = {name for kind in kinds(cell) for name in free[kind]}
            allowed_list[cell] = sorted(allowed[cell])
            cells_list.append(cell)
        buffered += 1
    polish()
    after = total()

    # the tap nets nearest to their loads
    tap_choice = {}
    for port in port_nets:
        if port not in members:
            continue
        points = [spares[assignment[cell]]["at"] for cell in members[port]]
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)

        def distance(net):
            return min((abs(p[0] - centre_x) + abs(p[1] - centre_y)) for p in net_points(net) if p)
        tap_choice[port] = min(port_nets[port], key=distance)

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
        handle.write("\ntaps\n")
        for port in sorted(tap_choice):
            handle.write(f"{port:24} {tap_choice[port]}\n")
    print(f"metal assign: {len(gates)} gates ({buffered} buffers) and {len(flops)} flops on spares of "
          f"{len(set(spares[s]['cluster'] for s in assignment.values()))} clusters, "
          f"wire cost {before:.0f} -> {after:.0f}, half perimeter {sum(half_perimeter(net) for net in members):.0f} um, "
          f"longest net {max(half_perimeter(net) for net in members):.0f} um")


if __name__ == "__main__":
    main()
