import argparse
import copy
import json
import sys
from collections import defaultdict

ROUNDS = 8

# New nets lie on the paths through the patch, whose inputs come from
# registers, so their wire counts several times a branch to an input, and
# more behind the weaker spare kinds.
DRIVE_WEIGHT = {"NOR2xp33": 8, "NAND2xp5": 6, "AOI22xp5": 8, "OAI22xp5": 8, "XOR2xp5": 8,
                "INVx2": 3, "AO21x1": 4, "BUFx4": 1}
BUFFER = "BUFx4_ASAP7_75t_R"

# SLOW-CORNER DELAY MODEL
# Delay and output slew of each spare kind as planes in load and input slew,
# fitted to the kit's slow Liberty (ps, ps per fF, ps per ps of slew). An
# existing net that gains a branch is taken as driven by an x1 register
# output. Wire is 0.18 fF per um, as extracted on the lane's M2 to M4, with
# an Elmore term for its resistance. Delays carry the constraints' late
# derate.
DERATE = 1.05
DELAY = {"INVx2": (1.8, 3.19, 0.294, 1.7, 5.59, 0.225),
         "BUFx4": (31.1, 1.60, 0.354, 12.3, 2.90, 0.019),
         "NAND2xp5": (4.9, 10.38, 0.264, 5.2, 18.37, 0.210),
         "NOR2xp33": (6.3, 17.53, 0.292, 7.3, 33.65, 0.182),
         "AO21x1": (21.0, 5.95, 0.225, 6.9, 11.62, 0.022),
         "AOI22xp5": (7.8, 11.26, 0.246, 9.7, 20.81, 0.186),
         "OAI22xp5": (7.8, 11.26, 0.246, 9.7, 20.81, 0.186),
         "XOR2xp5": (15.9, 10.44, 0.229, 11.6, 20.01, 0.093)}
EXISTING_PS_PER_FF = 8.0
EXISTING_SLEW = (25.0, 12.0)
WIRE_FF_PER_UM = 0.18
WIRE_PS_PER_UM2 = 0.0045
PIN_FF = 0.5
# Wire weighs against slack in the refinement at this many nm per ps.
NM_PER_PS = 10000


def min_cost_matching(cost):
    """Rows to distinct columns at least total cost (rows <= columns), by the
    Hungarian method with potentials."""
    rows = len(cost)
    columns = len(cost[0])
    infinity = float("inf")
    row_potential = [0.0] * (rows + 1)
    column_potential = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while owner[column]:
            used[column] = True
            current = owner[column]
            delta = infinity
            next_column = 0
            for candidate in range(1, columns + 1):
                if used[candidate]:
                    continue
                reduced = cost[current - 1][candidate - 1] - row_potential[current] - column_potential[candidate]
                if reduced < least[candidate]:
                    least[candidate] = reduced
                    way[candidate] = column
                if least[candidate] < delta:
                    delta = least[candidate]
                    next_column = candidate
            for candidate in range(columns + 1):
                if used[candidate]:
                    row_potential[owner[candidate]] += delta
                    column_potential[candidate] -= delta
                else:
                    least[candidate] -= delta
            column = next_column
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def distance(point, points):
    return min(abs(point[0] - x) + abs(point[1] - y) for x, y in points)


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def half_perimeter(points):
    if not points:
        return 0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class Timing:
    """Slack of each new output at the slow corner, by the delay model, from
    the base's arrivals at the inputs and required times at the outputs."""

    def __init__(self, path, margin):
        self.arrival = {}
        self.required = {}
        self.margin = margin
        period = 0
        with open(path) as handle:
            for line in handle:
                words = line.replace("[", " ").replace("]", " ").split()
                if not words:
                    continue
                if words[0] == "create_clock":
                    period = float(words[words.index("-period") + 1])
                elif words[0] == "set_input_delay":
                    self.arrival[words[-1]] = float(words[3])
                elif words[0] == "set_output_delay":
                    self.required[words[-1]] = period - float(words[3])

    def slacks(self, gates, fixed, members, where):
        driver = {}
        for index, gate in enumerate(gates["gates"]):
            driver[gate["pins"]["Y"]] = index
        arrival = {}
        slew = {}

        def pin_point(index, pin):
            return tuple(where[index]["pins"][pin])

        def net_arrival(net):
            if net in arrival:
                return arrival[net]
            if net in gates["inputs"]:
                branch = sum(distance(pin_point(index, pin), fixed[net]) for index, pin in members[net]) / 1000
                load = WIRE_FF_PER_UM * branch + PIN_FF * len(members[net])
                arrival[net] = self.arrival.get(net, 0) + EXISTING_PS_PER_FF * load
                slew[net] = EXISTING_SLEW[0] + EXISTING_SLEW[1] * load
                return arrival[net]
            index = driver[net]
            gate = gates["gates"][index]
            source = pin_point(index, "Y")
            sinks = [(other, other_pin) for other, other_pin in members[net] if other_pin != "Y"]
            length = net_length(gates, fixed, members, net, where) / 1000
            pins = len(sinks)
            if net in fixed:
                length += half_perimeter(fixed[net]) / 1000
                pins += len(fixed[net])
            base, per_load, per_slew, slew_base, slew_per_load, slew_per_slew = DELAY[gate["master"].split("_")[0]]
            load = WIRE_FF_PER_UM * length + PIN_FF * pins
            arrival[net] = 0
            slew[net] = 0
            for pin, input_net in gate["pins"].items():
                if pin == "Y":
                    continue
                if input_net in gates["inputs"]:
                    wire = distance(pin_point(index, pin), fixed[input_net]) / 1000
                else:
                    input_driver = driver[input_net]
                    wire = distance(pin_point(index, pin), [pin_point(input_driver, "Y")]) / 1000
                time = net_arrival(input_net) + WIRE_PS_PER_UM2 * wire * wire
                input_slew = slew[input_net]
                arrival[net] = max(arrival[net], time + DERATE * (base + per_load * load + per_slew * input_slew))
                slew[net] = max(slew[net], slew_base + slew_per_load * load + slew_per_slew * input_slew)
            if net in fixed:
                reach = distance(source, fixed[net]) / 1000
                arrival[net] += WIRE_PS_PER_UM2 * reach * reach
            return arrival[net]

        return {port: self.required.get(port, 0) - net_arrival(port) for port in gates["outputs"]}

    def shortfall(self, gates, fixed, members, where):
        """ps by which the outputs fall short of the margin, summed."""
        return sum(max(0.0, self.margin - slack) for slack in self.slacks(gates, fixed, members, where).values())


def refine(gates, fixed, members, placed, spares, cost_of):
    """Moves of a gate to a free spare of its kind and swaps of two gates of
    one kind, kept while they lower the cost."""
    by_kind = defaultdict(list)
    for spare in spares:
        by_kind[spare["master"]].append(spare)
    wanted = defaultdict(list)
    for index, gate in enumerate(gates["gates"]):
        wanted[gate["master"]].append(index)
    best = cost_of(placed)
    improved = True
    while improved:
        improved = False
        for index, gate in enumerate(gates["gates"]):
            taken = {spare["name"] for spare in placed.values()}
            options = [spare for spare in by_kind[gate["master"]] if spare["name"] not in taken]
            options += [placed[other] for other in wanted[gate["master"]] if other != index]
            for spare in options:
                trial = dict(placed)
                for other in wanted[gate["master"]]:
                    if other != index and placed[other] is spare:
                        trial[other] = placed[index]
                trial[index] = spare
                cost = cost_of(trial)
                if cost < best - 1:
                    best = cost
                    placed = trial
                    improved = True
    return placed


def assign(gates, fixed, spares, timing=None):
    """Gate index -> spare, and the (gate, pin) members of each net."""
    members = defaultdict(list)
    for index, gate in enumerate(gates["gates"]):
        for pin, net in gate["pins"].items():
            members[net].append((index, pin))

    # START
    # Each gate starts at the middle of the existing pins it joins; gates
    # that join none move to the middle of their neighbours.
    position = {}
    for index, gate in enumerate(gates["gates"]):
        points = [point for net in gate["pins"].values() for point in fixed.get(net, [])]
        if points:
            position[index] = centre(points)
    everything = [point for points in fixed.values() for point in points]
    for _ in range(len(gates["gates"])):
        for index, gate in enumerate(gates["gates"]):
            if index in position:
                continue
            near = [position[other] for net in gate["pins"].values() for other, _ in members[net]
                    if other != index and other in position]
            if near:
                position[index] = centre(near)
    for index in range(len(gates["gates"])):
        position.setdefault(index, centre(everything))

    by_kind = defaultdict(list)
    for spare in spares:
        by_kind[spare["master"]].append(spare)
    wanted = defaultdict(list)
    for index, gate in enumerate(gates["gates"]):
        wanted[gate["master"]].append(index)
    for master, indices in wanted.items():
        if len(indices) > len(by_kind[master]):
            raise SystemExit(f"{len(indices)} gates of {master}, only {len(by_kind[master])} free spares")

    def pin_cost(index, spare, pin, placed):
        net = gates["gates"][index]["pins"][pin]
        point = spare["pins"][pin]
        targets = list(fixed.get(net, []))
        for other, other_pin in members[net]:
            if other == index:
                continue
            if other in placed:
                targets.append(tuple(placed[other]["pins"][other_pin]))
            else:
                targets.append(position[other])
        return distance(point, targets) if targets else 0

    # ASSIGNMENT
    # Kind by kind a least-cost matching on Manhattan distance from each
    # spare pin to the nearest pin of its net, repeated with the other gates
    # at their spares until nothing moves.
    placed = {}
    for _ in range(ROUNDS):
        previous = {index: spare["name"] for index, spare in placed.items()}
        for master, indices in sorted(wanted.items()):
            candidates = by_kind[master]
            cost = [[sum(pin_cost(index, spare, pin, placed) for pin in gates["gates"][index]["pins"])
                     for spare in candidates] for index in indices]
            for index, column in zip(indices, min_cost_matching(cost)):
                placed[index] = candidates[column]
                position[index] = tuple(candidates[column]["pins"]["Y"])
        if previous == {index: spare["name"] for index, spare in placed.items()}:
            break

    # REFINEMENT
    # The wire of all nets together: a branch from each spare pin to an
    # existing net, and the half perimeter of the spare pins and the nearest
    # moved load on each new net. With timing, the outputs' shortfall from
    # the margin comes first.
    placed = refine(gates, fixed, members, placed, spares, cost_function(gates, fixed, members, timing))
    return placed, members


def cost_function(gates, fixed, members, timing):
    weight = {gate["pins"]["Y"]: DRIVE_WEIGHT[gate["master"].split("_")[0]] for gate in gates["gates"]}

    def cost(where):
        wire = sum(net_length(gates, fixed, members, net, where) * weight.get(net, 1) for net in members)
        if timing is None:
            return wire
        return wire + NM_PER_PS * timing.shortfall(gates, fixed, members, where)
    return cost


def net_length(gates, fixed, members, net, where):
    points = [tuple(where[index]["pins"][pin]) for index, pin in members[net]]
    if net in gates["inputs"]:
        return sum(distance(point, fixed[net]) for point in points)
    if net in fixed:
        points.append(min(fixed[net], key=lambda load: distance(load, points)))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def buffer_long_nets(gates, fixed, members, placed, limit):
    """A spare buffer behind each weak gate whose new net is longer than
    the limit; returns how many."""
    count = 0
    for net in list(members):
        drivers = [index for index, pin in members[net] if pin == "Y"]
        if net in gates["inputs"] or not drivers:
            continue
        driver = gates["gates"][drivers[0]]
        if DRIVE_WEIGHT[driver["master"].split("_")[0]] < 6 or net_length(gates, fixed, members, net, placed) <= limit:
            continue
        insert_buffer(gates, driver, net)
        count += 1
    return count


def insert_buffer(gates, driver, net):
    driven = f"{net.strip('_')}_weak"
    driver["pins"]["Y"] = driven
    gates["gates"].append({"name": f"{driven}_buffer", "master": BUFFER, "pins": {"A": driven, "Y": net}})


def place_buffers(gates, fixed, placed, spares):
    """Each new buffer on the free spare buffer that keeps the wire from its
    weak driver shortest, the other gates staying on their spares."""
    members = defaultdict(list)
    for index, gate in enumerate(gates["gates"]):
        for pin, net in gate["pins"].items():
            members[net].append((index, pin))
    taken = {spare["name"] for spare in placed.values()}
    for index, gate in enumerate(gates["gates"]):
        if index in placed:
            continue
        best = None
        for spare in spares:
            if spare["master"] != gate["master"] or spare["name"] in taken:
                continue
            cost = 0
            for pin, net in gate["pins"].items():
                point = tuple(spare["pins"][pin])
                targets = [tuple(placed[other]["pins"][other_pin]) for other, other_pin in members[net]
                           if other != index and other in placed] + fixed.get(net, [])
                cost += distance(point, targets) * (8 if pin == "A" else 1)
            if best is None or cost < best[0]:
                best = (cost, spare)
        if best is None:
            raise SystemExit(f"no free spare buffer for {gate['name']}")
        placed[index] = best[1]
        taken.add(best[1]["name"])
    return members


def members_of(gates):
    members = defaultdict(list)
    for index, gate in enumerate(gates["gates"]):
        for pin, net in gate["pins"].items():
            members[net].append((index, pin))
    return members


def buffer_by_timing(gates, fixed, placed, spares, timing, limit):
    """Spare buffers behind weak gates on nets longer than the limit, one
    at a time and best first, each kept only where the model's shortfall
    falls by a picosecond or more; returns how many."""
    count = 0
    while True:
        members = members_of(gates)
        before = timing.shortfall(gates, fixed, members, placed)
        best = None
        for net in list(members):
            drivers = [index for index, pin in members[net] if pin == "Y"]
            if net in gates["inputs"] or not drivers:
                continue
            driver = gates["gates"][drivers[0]]
            if DRIVE_WEIGHT[driver["master"].split("_")[0]] < 4 or net_length(gates, fixed, members, net, placed) <= limit:
                continue
            trial_gates = copy.deepcopy(gates)
            trial_placed = dict(placed)
            insert_buffer(trial_gates, trial_gates["gates"][drivers[0]], net)
            try:
                trial_members = place_buffers(trial_gates, fixed, trial_placed, spares)
            except SystemExit:
                return count
            after = timing.shortfall(trial_gates, fixed, trial_members, trial_placed)
            if after <= before - 1 and (best is None or after < best[0]):
                best = (after, trial_gates, trial_placed)
        if best is None:
            return count
        _, trial_gates, trial_placed = best
        gates["gates"] = trial_gates["gates"]
        placed.clear()
        placed.update(trial_placed)
        count += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True, help="the gates of the spare synthesis")
    parser.add_argument("--layout", required=True, help="free spares and the pins of the nets to join")
    parser.add_argument("--buffer-over", type=float, default=0,
                        help="microns of new net behind a weak spare beyond which a spare buffer drives the net")
    parser.add_argument("--constraints", help="the base's arrivals and required times of the spare synthesis; "
                        "spares are then chosen and buffered by the slow-corner delay model")
    parser.add_argument("--margin", type=float, default=30, help="slack in ps that the model aims at")
    parser.add_argument("--out", required=True, help="the assignment, as JSON")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    with open(arguments.gates) as handle:
        gates = json.load(handle)
    with open(arguments.layout) as handle:
        layout = json.load(handle)

    # Points of the existing nets and of the loads that move, by port.
    fixed = {port: [tuple(point) for point in points] for port, points in layout["ports"].items()}
    timing = Timing(arguments.constraints, arguments.margin) if arguments.constraints else None
    placed, members = assign(gates, fixed, layout["spares"], timing)
    buffers = 0
    if timing is not None:
        buffers = buffer_by_timing(gates, fixed, placed, layout["spares"], timing, arguments.buffer_over * 1000)
        members = members_of(gates)
        cost_of = cost_function(gates, fixed, members, timing)
        placed = refine(gates, fixed, members, placed, layout["spares"], cost_of)
    elif arguments.buffer_over > 0:
        buffers = buffer_long_nets(gates, fixed, members, placed, arguments.buffer_over * 1000)
        members = place_buffers(gates, fixed, placed, layout["spares"])

    lines = ["gate                 master                 spare                  x_um      y_um   wire (um)"]
    total = 0
    record = []
    for index, gate in enumerate(gates["gates"]):
        spare = placed[index]
        length = sum(net_length(gates, fixed, members, net, placed) / 1000 for net in set(gate["pins"].values()))
        record.append({"gate": gate["name"], "master": gate["master"], "spare": spare["name"],
                       "pins": gate["pins"], "wire_um": round(length, 3)})
        lines.append(f"{gate['name']:<20} {gate['master']:<22} {spare['name']:<20} {spare['x'] / 1000:8.3f}  "
                     f"{spare['y'] / 1000:8.3f}   {length:7.2f}")
    for net in members:
        total += net_length(gates, fixed, members, net, placed) / 1000
    lines.append(f"{len(record)} gates on spares, {buffers} of them buffers on long wires, "
                 f"{total:.2f} um of wire by branch and half perimeter in all")
    if timing is not None:
        for port, slack in sorted(timing.slacks(gates, fixed, members, placed).items()):
            lines.append(f"{port}: {slack:.1f} ps of slack at the slow corner by the delay model")
    with open(arguments.out, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.out.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write("# generated by flow/eco/spare_assign.py\n")
        handle.write("set eco_assignment {\n")
        for entry in record:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"  {{{entry['spare']} {{{pins}}}}}\n")
        handle.write("}\n")
    print(lines[-1])


if __name__ == "__main__":
    sys.exit(main())
