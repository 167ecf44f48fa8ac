#!/usr/bin/env python3
import argparse
import gzip
import heapq
import math
import re
import sys


class InputError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^()]*)\)\s*\{'
    r'|(?P<close>\})\s*;?'
    r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)[ \t]*(?:;|\n)'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>[^()]*)\)\s*;?'
    r')', re.S)
UNIT_SCALE = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
CAP_SCALE = {"f": 1e15, "pf": 1e3, "ff": 1.0, "nf": 1e6}


def parse_liberty(path):
    """Returns the groups of a Liberty file as nested (kind, args, attributes, children)."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: cannot parse Liberty near {text[position:position + 60]!r}")
        position = match.end()
        if match.group("group"):
            group = (match.group("group"), match.group("group_args").strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("simple"):
            stack[-1][2][match.group("simple")] = match.group("value").strip('"')
        else:
            stack[-1][2].setdefault(match.group("complex"), []).append(match.group("complex_args"))
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


def numbers(args):
    return [float(item) for item in args.replace('"', " ").replace(",", " ").split()]


def table_resistance(table, templates, time_scale, cap_scale):
    """Slope of delay against load, in kohm, at the smallest input slew and the two largest loads."""
    kind, template, attributes, _ = table
    if template == "scalar":
        return None
    variables, indices = templates.get(template, ({}, {}))
    variables = dict(variables)
    indices = dict(indices)
    for key in ("index_1", "index_2"):
        if key in attributes:
            indices[key] = numbers(attributes[key][0])
    if "values" not in attributes:
        return None
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', attributes["values"][0])]
    load_axis = None
    for key, name in variables.items():
        if name == "total_output_net_capacitance":
            load_axis = key
    if load_axis is None:
        return None
    loads = indices.get("index_" + load_axis[-1])
    if not loads or len(loads) < 2:
        return None
    if load_axis == "variable_1":
        if len(variables) == 1:
            delays = rows[0]
        else:
            delays = [row[0] for row in rows]
    else:
        delays = rows[0]
    if len(delays) != len(loads):
        raise InputError(f"table {template}: {len(delays)} values against {len(loads)} loads")
    slope = (delays[-1] - delays[-2]) * time_scale / ((loads[-1] - loads[-2]) * cap_scale)
    return slope


class Library:
    def __init__(self):
        self.cells = {}
        self.areas = {}
        self.voltage = None
        self.slew_fraction = None

    def read(self, path):
        root = parse_liberty(path)
        for library in root[3]:
            if library[0] != "library":
                continue
            attributes = library[2]
            time_unit = attributes.get("time_unit", "1ns").strip('"')
            number, unit = re.fullmatch(r"(\d+)\s*([a-z]+)", time_unit.lower()).groups()
            time_scale = float(number) * UNIT_SCALE[unit]
            cap_unit = attributes.get("capacitive_load_unit", ["1,pf"])[0]
            number, unit = [item.strip() for item in cap_unit.split(",")]
            cap_scale = float(number) * CAP_SCALE[unit.lower()]
            if self.voltage is None and "nom_voltage" in attributes:
                self.voltage = float(attributes["nom_voltage"])
                low = float(attributes.get("slew_lower_threshold_pct_rise", 20))
                high = float(attributes.get("slew_upper_threshold_pct_rise", 80))
                self.slew_fraction = (high - low) / 100.0
            templates = {}
            types = {}
            for group in library[3]:
                if group[0] == "type":
                    types[group[1]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
                if group[0] == "lu_table_template":
                    variables = {key: value for key, value in group[2].items() if key.startswith("variable_")}
                    indices = {key: numbers(value[0]) for key, value in group[2].items() if key.startswith("index_")}
                    templates[group[1]] = (variables, indices)
            for cell in library[3]:
                if cell[0] == "cell":
                    self.cells[cell[1]] = self.read_cell(cell, templates, types, time_scale, cap_scale)
                    self.areas[cell[1]] = float(cell[2].get("area", 0.0))

    def read_cell(self, cell, templates, types, time_scale, cap_scale):
        pins = {}
        for group in cell[3]:
            if group[0] == "pin":
                info = self.read_pin(group, templates, time_scale, cap_scale)
                for name in re.split(r"\s*,\s*", group[1]):
                    pins[name] = info
            elif group[0] == "bus":
                info = self.read_pin(group, templates, time_scale, cap_scale)
                bus_type = group[2].get("bus_type", "").strip('"')
                if bus_type not in types:
                    raise InputError(f"bus {group[1]} of cell {cell[1]}: no type {bus_type}")
                first, last = sorted(types[bus_type])
                for bit in range(first, last + 1):
                    pins[f"{group[1]}[{bit}]"] = info
                for child in group[3]:
                    if child[0] == "pin":
                        pins[child[1]] = self.read_pin(child, templates, time_scale, cap_scale, info)
        return pins

    def read_pin(self, pin, templates, time_scale, cap_scale, parent=None):
        attributes = pin[2]
        info = dict(parent) if parent else {"direction": "", "capacitance": 0.0, "rise": None, "fall": None, "arcs": False}
        if "direction" in attributes:
            info["direction"] = attributes["direction"]
        if "capacitance" in attributes:
            info["capacitance"] = float(attributes["capacitance"]) * cap_scale
        resistance = {"rise": None, "fall": None}
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            info["arcs"] = True
            if timing[2].get("timing_type", "combinational") in ("three_state_enable", "three_state_disable"):
                continue
            for table in timing[3]:
                edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if edge is None:
                    continue
                slope = table_resistance(table, templates, time_scale, cap_scale)
                if slope is not None and slope > 0:
                    resistance[edge] = max(resistance[edge] or 0.0, slope)
        for edge in ("rise", "fall"):
            if resistance[edge] is not None:
                info[edge] = resistance[edge]
        return info


# SPEF
class Net:
    __slots__ = ("name", "ground", "couplings", "pins", "ports", "resistors", "raw_couplings")

    def __init__(self, name):
        self.name = name
        self.ground = 0.0
        self.couplings = {}
        self.raw_couplings = []
        self.pins = []
        self.ports = []
        self.resistors = []


def plain(name):
    return name.replace("\\", "")


def parse_spef(path):
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith("//"):
                continue
            head = fields[0]
            try:
                if head == "*C_UNIT":
                    cap_scale = float(fields[1]) * CAP_SCALE[fields[2].lower()]
                elif head == "*R_UNIT":
                    res_scale = float(fields[1]) * {"OHM": 1e-3, "KOHM": 1.0}[fields[2].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    net = Net(plain(names.get(fields[1], fields[1])))
                    if net.name in nets:
                        raise InputError(f"{path}:{number}: net {net.name} appears twice")
                    nets[net.name] = net
                    section = None
                elif head == "*CONN":
                    section = "conn"
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    net = None
                    section = None
                elif section == "names":
                    if len(fields) != 2:
                        raise ValueError
                    names[head] = fields[1]
                elif section == "ports":
                    if len(fields) < 2:
                        raise ValueError
                elif section == "conn":
                    if head == "*P":
                        net.ports.append((plain(names.get(fields[1], fields[1])), fields[2]))
                    elif head == "*I":
                        instance, pin = fields[1].rsplit(":", 1)
                        master = fields[fields.index("*D") + 1] if "*D" in fields else None
                        net.pins.append((plain(names.get(instance, instance)), pin, fields[2], master))
                    else:
                        raise ValueError
                elif section == "cap":
                    if len(fields) == 3:
                        net.ground += float(fields[2])
                    elif len(fields) == 4:
                        net.raw_couplings.append((fields[1], fields[2], float(fields[3])))
                    else:
                        raise ValueError
                elif section == "res":
                    if len(fields) != 4:
                        raise ValueError
                    net.resistors.append((fields[1], fields[2], float(fields[3])))
                elif head.startswith("*") and not head[1:].isdigit():
                    section = None
                elif net is not None or section is not None:
                    raise ValueError
            except (ValueError, IndexError, KeyError, AttributeError):
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
    if cap_scale is None or res_scale is None:
        raise InputError(f"{path}: no *C_UNIT or *R_UNIT")
    return names, nets, cap_scale, res_scale


def node_key(node, names):
    """Plain name of a SPEF node: the net or instance part and the pin or index."""
    if ":" in node:
        owner, suffix = node.rsplit(":", 1)
        return plain(names.get(owner, owner)), suffix
    return plain(names.get(node, node)), None


def resolve_couplings(path, names, nets, cap_scale):
    pin_net = {}
    for net in nets.values():
        for instance, pin, _, _ in net.pins:
            pin_net[(instance, pin)] = net.name
        for port, _ in net.ports:
            pin_net[(port, None)] = net.name
    count = 0
    for net in nets.values():
        own = set()
        for instance, pin, _, _ in net.pins:
            own.add((instance, pin))
        for port, _ in net.ports:
            own.add((port, None))
        for first, second, value in net.raw_couplings:
            keys = [node_key(first, names), node_key(second, names)]
            mine = [key for key in keys if key[0] == net.name or key in own]
            if not mine:
                raise InputError(f"{path}: coupling {first} {second} in net {net.name} touches neither end of it")
            other = keys[1] if keys[0] in mine and keys[0] != keys[1] else keys[0]
            if other[0] in nets and (other[1] is None or other[1].isdigit()):
                aggressor = other[0]
            elif other in pin_net:
                aggressor = pin_net[other]
            else:
                raise InputError(f"{path}: coupling node {other} of net {net.name} belongs to no net")
            net.couplings[aggressor] = net.couplings.get(aggressor, 0.0) + value * cap_scale
            count += 1
        net.ground *= cap_scale
        net.raw_couplings = None
    if count == 0:
        raise InputError(f"{path}: no coupling capacitance in any net (was it extracted for timing only?)")
    return count


def driver_node(net, names):
    for instance, pin, direction, _ in net.pins:
        if direction in ("O", "B"):
            return (instance, pin)
    for port, direction in net.ports:
        if direction in ("I", "B"):
            return (port, None)
    return None


def wire_resistance(net, names, res_scale):
    """Resistance from the driver to the farthest load in kohm, and the loads the driver does not reach."""
    start = driver_node(net, names)
    if start is None or not net.resistors:
        return 0.0, 0
    graph = {}
    for first, second, value in net.resistors:
        a = node_key(first, names)
        b = node_key(second, names)
        graph.setdefault(a, []).append((b, value * res_scale))
        graph.setdefault(b, []).append((a, value * res_scale))
    if start not in graph:
        return 0.0, 0
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for neighbour, value in graph[node]:
            if length + value < distance.get(neighbour, math.inf):
                distance[neighbour] = length + value
                heapq.heappush(queue, (length + value, neighbour))
    loads = [(instance, pin) for instance, pin, direction, _ in net.pins if direction == "I"]
    loads += [(port, None) for port, direction in net.ports if direction == "O"]
    reached = [distance[load] for load in loads if load in distance]
    return (max(reached) if reached else 0.0), len(loads) - len(reached)


# DRIVERS AND SLEWS
# Names as the database writes them, for the cure list
database_names = {}


def read_drivers(path):
    drivers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "master", "slew_rise_ps", "slew_fall_ps"]:
            raise InputError(f"{path}: unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            name, driver, master, rise, fall = fields
            try:
                slews = (float(rise), float(fall))
            except ValueError:
                slews = None
            drivers[plain(name)] = (plain(driver), master, slews)
            database_names[plain(name)] = (name, driver)
    return drivers


# LAYOUT
def read_block_boxes(def_path, lef_paths, master, inset_um):
    """Boxes of the instances of one master in the DEF, shrunk by inset_um, in DEF units."""
    size = None
    for path in lef_paths:
        text = open(path).read()
        match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.S)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    if size is None:
        raise InputError(f"no SIZE of {master} in {' '.join(lef_paths)}")
    units = None
    boxes = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+%s\b.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)" % re.escape(master), line)
            if match:
                x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
                width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
                inset = inset_um * units
                boxes.append((x + inset, y + inset, x + width * units - inset, y + height * units - inset))
            if line.startswith("END COMPONENTS"):
                break
    if not boxes:
        raise InputError(f"{def_path}: no instance of {master}")
    return boxes


def nets_over(def_path, boxes):
    """Nets of the DEF with a routed segment inside any of the boxes."""
    over = set()
    inside = False
    name = None
    point = None
    token_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|;|\bNEW\b|\bROUTED\b|\bFIXED\b|\bCOVER\b|^\s*-\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            for match in token_pattern.finditer(line):
                text = match.group(0)
                if match.group(3):
                    name = plain(match.group(3))
                    point = None
                elif text in ("NEW", "ROUTED", "FIXED", "COVER", ";"):
                    point = None
                elif match.group(1) is not None:
                    x = point[0] if match.group(1) == "*" else int(match.group(1))
                    y = point[1] if match.group(2) == "*" else int(match.group(2))
                    previous = point or (x, y)
                    point = (x, y)
                    if name in over:
                        continue
                    low_x, high_x = sorted((previous[0], x))
                    low_y, high_y = sorted((previous[1], y))
                    for box in boxes:
                        if high_x > box[0] and low_x < box[2] and high_y > box[1] and low_y < box[3]:
                            over.add(name)
                            break
    return over


# NOISE
def peak(resistance, capacitance, couplings, slews, fraction):
    """Peak of the victim's bump as a share of the supply, and the share of each aggressor."""
    tau = resistance * capacitance
    shares = []
    for aggressor, coupling in couplings:
        ramp = slews[aggressor] / fraction
        if tau <= 0:
            factor = 0.0
        elif ramp <= 0:
            factor = 1.0
        else:
            factor = min(1.0, tau / ramp * (1.0 - math.exp(-ramp / tau)))
        shares.append((coupling / capacitance * factor, aggressor))
    return sum(share for share, _ in shares), shares


# SWITCHING WINDOWS
# The same estimate with each aggressor switching only inside its window:
# from its earliest to its latest arrival at its driver, plus its ramp, on
# the circle of one period of the window clock. Aggressors without a
# window (ports, clock nets, other clocks, no arrival) switch at any time.
# The victim is taken as sensitive at all times, so the estimate is the
# largest sum of the shares of aggressors whose windows meet at one time.
WINDOW_KINDS = ("sync", "port", "clock", "async", "none")


def read_windows(path):
    windows = {}
    with open(path) as handle:
        first = handle.readline()
        match = re.fullmatch(r"# window_clock (\S+) period_ps ([0-9.eE+-]+)\n", first)
        if not match:
            raise InputError(f"{path}: no window clock and period in its first line")
        period = float(match.group(2))
        if period <= 0:
            raise InputError(f"{path}: period {period} ps")
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "kind", "arrival_min_ps", "arrival_max_ps"]:
            raise InputError(f"{path}: unknown header {header}")
        for number, line in enumerate(handle, 3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in WINDOW_KINDS:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            name, kind, early, late = fields
            if kind == "sync":
                try:
                    early, late = float(early), float(late)
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
                if late < early:
                    raise InputError(f"{path}:{number}: latest arrival before the earliest")
                windows[plain(name)] = (early, late)
            else:
                windows[plain(name)] = None
    return match.group(1), period, windows


def windowed_peak(shares, windows, slews, fraction, period):
    """Largest sum of aggressor shares whose switching windows overlap, as a share of the supply."""
    always = 0.0
    events = []
    for share, aggressor in shares:
        window = windows[aggressor]
        if window is None:
            always += share
            continue
        length = window[1] - window[0] + slews[aggressor] / fraction
        if length >= period:
            always += share
            continue
        start = window[0] % period
        end = start + length
        pieces = [(start, end)] if end <= period else [(start, period), (0.0, end - period)]
        for low, high in pieces:
            events.append((low, 0, share))
            events.append((high, 1, share))
    best = 0.0
    running = 0.0
    for _, closing, share in sorted(events):
        if closing:
            running -= share
        else:
            running += share
            best = max(best, running)
    return always + best


# NETS THAT THE RELEASE BUFFERED
# The audit of the release's repair names each net at the clock tree stage.
# At the final layout the net is its root and every segment behind the
# repair's buffers. Another level finds the same net by its port, by a
# driver pin that it shares, or by its lane pins.
REBUILT_DRIVER = re.compile(r"(^|/)(rebuffer|load_slew|wire|max_length|hold|split|clone|input|output)[0-9]+/")


def group_from_audit(path, nets, pattern):
    roots = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for field in ("net", "saved_buffers", "driver", "lane_pins", "over_lane"):
            if field not in header:
                raise InputError(f"{path}: no column {field}")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if int(row["saved_buffers"]) == 0:
                continue
            if int(row["lane_pins"]) > 0:
                roots[plain(row["net"])] = ("lane_pin", plain(row["driver"]))
            elif row["over_lane"] == "1":
                roots[plain(row["net"])] = ("over_lane", plain(row["driver"]))
    output_of = {}
    loads_of = {}
    for name, net in nets.items():
        for instance, pin, direction, _ in net.pins:
            if direction == "O":
                output_of[instance] = name
            elif direction == "I":
                loads_of.setdefault(name, []).append(instance)
    group = {}
    keys = []
    for root, (kind, driver) in sorted(roots.items()):
        segments = []
        pending = [root] if root in nets else []
        while pending:
            name = pending.pop()
            if name in group:
                continue
            group[name] = (root, kind)
            segments.append(name)
            for instance in loads_of.get(name, []):
                if pattern.search(instance) and instance in output_of:
                    pending.append(output_of[instance])
        lane_pins = sorted(f"{instance}/{pin}" for segment in segments
                           for instance, pin, _, master in nets[segment].pins if master == "tfu_lane")
        keys.append((root, kind, driver, ",".join(lane_pins)))
    return group, keys


def group_from_keys(path, nets, drivers):
    by_driver = {driver: name for name, (driver, _, _) in drivers.items()}
    by_lane_pin = {}
    for name, net in nets.items():
        for instance, pin, _, master in net.pins:
            if master == "tfu_lane":
                by_lane_pin[f"{instance}/{pin}"] = name
    ports = {port for net in nets.values() for port, _ in net.ports}
    group = {}
    unmatched = []
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["root", "class", "driver", "lane_pins"]:
            raise InputError(f"{path}: unknown header")
        for line in handle:
            root, kind, driver, lane_pins = line.rstrip("\n").split("\t")
            driver = driver[5:] if driver.startswith("port:") else driver
            match = None
            if root in ports and root in nets:
                match = root
            elif driver in by_driver and not REBUILT_DRIVER.search(driver):
                match = by_driver[driver]
            else:
                found = {by_lane_pin[pin] for pin in lane_pins.split(",") if pin in by_lane_pin}
                if len(found) == 1:
                    match = found.pop()
            if match is None:
                unmatched.append(root)
            elif match not in group:
                group[match] = (root, kind)
    return group, unmatched


# CURES
# A flagged net gets the smallest cell of its driver's kind and threshold
# voltage that brings its estimate under the threshold, or else a buffer
# of that size at its driver. A net that no buffer brings under it needs
# wider spacing to its neighbours, whose effect the screen does not
# estimate.
SIZE_PATTERN = re.compile(r"^([A-Z][A-Za-z0-9]*?)x(\d+f?)_(ASAP7_75t_[A-Z]+)$")
EXCLUDED_CELLS = re.compile(r"xp|x1p|^SDF|^ICG|^DFF|^TIE")


def propose_cure(row, library, threshold, supply, slews_rise, slews_fall):
    def estimate(cell):
        pin = [info for info in library.cells[cell].values() if info["direction"] == "output"][0]
        low, _ = peak(pin["fall"] + row["wire"] / 2, row["c_total"], row["couplings"], slews_rise,
                      library.slew_fraction)
        high, _ = peak(pin["rise"] + row["wire"] / 2, row["c_total"], row["couplings"], slews_fall,
                       library.slew_fraction)
        return max(low, high)

    def kin(family, flavour):
        found = []
        for cell, pins in library.cells.items():
            match = SIZE_PATTERN.match(cell)
            if not match or match.group(1) != family or match.group(3) != flavour or EXCLUDED_CELLS.search(cell):
                continue
            outputs = [info for info in pins.values() if info["direction"] == "output"]
            if len(outputs) == 1 and outputs[0]["rise"] and outputs[0]["fall"]:
                found.append((library.areas[cell], cell))
        return [cell for _, cell in sorted(found)]

    match = SIZE_PATTERN.match(row["master"])
    flavour = match.group(3) if match else "ASAP7_75t_R"
    if match and not EXCLUDED_CELLS.search(row["master"]):
        for cell in kin(match.group(1), flavour):
            if library.areas[cell] > library.areas[row["master"]] and estimate(cell) <= threshold:
                return "resize", cell, estimate(cell)
    for cell in kin("BUF", flavour):
        if estimate(cell) <= threshold:
            return "buffer", cell, estimate(cell)
    return "spacing", "", row["peak"]


def write_cures(path, level, flagged, group, library, threshold, supply, slews_rise, slews_fall):
    counts = {"resize": 0, "buffer": 0, "spacing": 0, "area": 0.0}
    with open(path, "w") as handle:
        handle.write(f"# Crosstalk cures of {level}, written by scripts/crosstalk_screen.py\n")
        handle.write("# net, driver, action, cell, estimate now and after (mV), lane pin or over a lane,\n")
        handle.write("# class of the release's repair\n")
        handle.write("set crosstalk_cures {\n")
        for row in flagged:
            action, cell, after = propose_cure(row, library, threshold, supply, slews_rise, slews_fall)
            counts[action] += 1
            if action == "resize":
                counts["area"] += library.areas[cell] - library.areas[row["master"]]
            elif action == "buffer":
                counts["area"] += library.areas[cell]
            kind = group.get(row["net"], ("", "-"))[1] or "-"
            net, driver = database_names[row["net"]]
            lane = "pin" if row["lane_pins"] else "over" if row["over_lane"] else "-"
            handle.write(f"  {{{{{net}}} {{{driver}}} {action} {{{cell}}} "
                         f"{row['peak'] * supply * 1000:.1f} {after * supply * 1000:.1f} {lane} {kind}}}\n")
        handle.write("}\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description="First-order crosstalk screen of a routed level")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drivers", required=True)
    parser.add_argument("--liberty-list", required=True)
    parser.add_argument("--assumed-cell", required=True)
    parser.add_argument("--threshold", type=float, required=True, help="share of the supply")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--block-lef", nargs="*", default=[])
    parser.add_argument("--block-master")
    parser.add_argument("--group-audit", help="net table of the release's repair audit")
    parser.add_argument("--group-keys", help="key file of those nets from the release's screen")
    parser.add_argument("--group-buffers", default=r"(^|/)(load_slew|wire|max_length)[0-9]+$")
    parser.add_argument("--out", required=True, help="prefix of the output files")
    parser.add_argument("--level", default="")
    parser.add_argument("--windows", help="switching windows of every net (windows.tsv of the extraction)")
    args = parser.parse_args()

    library = Library()
    with open(args.liberty_list) as handle:
        for path in handle.read().split():
            library.read(path)
    if library.voltage is None:
        raise InputError("no nom_voltage in the Liberty files")
    if args.assumed_cell not in library.cells:
        raise InputError(f"assumed cell {args.assumed_cell} is in no Liberty file")
    assumed = [pin for pin in library.cells[args.assumed_cell].values() if pin["direction"] == "output"][0]
    supply = library.voltage

    names, nets, cap_scale, res_scale = parse_spef(args.spef)
    coupling_count = resolve_couplings(args.spef, names, nets, cap_scale)
    drivers = read_drivers(args.drivers)
    windows = None
    if args.windows:
        window_clock, period, windows = read_windows(args.windows)
        for name in nets:
            if name not in windows:
                raise InputError(f"net {name} of the SPEF has no line in {args.windows}")

    # Nets over the blocks
    over = set()
    if args.block_master and args.def_path:
        boxes = read_block_boxes(args.def_path, args.block_lef, args.block_master, 2.0)
        over = nets_over(args.def_path, boxes)

    # Slews of every aggressor, none for constants
    slews_rise = {}
    slews_fall = {}
    for name, net in nets.items():
        if name not in drivers:
            raise InputError(f"net {name} of the SPEF has no line in {args.drivers}")
        driver, master, slews = drivers[name]
        constant = False
        if master not in ("port", "none"):
            cell = library.cells.get(master)
            pin = driver.rsplit("/", 1)[-1]
            if cell is None or pin not in cell:
                raise InputError(f"driver {driver} of net {name}: {master}/{pin} is in no Liberty file")
            constant = not cell[pin]["arcs"]
        if constant:
            slews_rise[name] = slews_fall[name] = None
        elif slews is None or min(slews) <= 0:
            slews_rise[name] = slews_fall[name] = "missing"
        else:
            slews_rise[name], slews_fall[name] = slews

    rows = []
    assumed_nets = 0
    unreached_loads = 0
    for name, net in nets.items():
        driver, master, _ = drivers[name]
        if master == "none":
            if net.couplings:
                raise InputError(f"net {name} has couplings but no driver")
            continue
        output_capacitance = 0.0
        if master == "port":
            rise, fall = assumed["rise"], assumed["fall"]
        else:
            pin = library.cells[master][driver.rsplit("/", 1)[-1]]
            rise, fall = pin["rise"], pin["fall"]
            output_capacitance = pin["capacitance"]
        source = "liberty"
        if rise is None or fall is None:
            rise, fall = assumed["rise"], assumed["fall"]
            source = "assumed"
            assumed_nets += 1
        pin_capacitance = output_capacitance
        for instance, pin, direction, load_master in net.pins:
            if direction != "I":
                continue
            cell = library.cells.get(load_master)
            if cell is None or pin not in cell:
                raise InputError(f"load {instance}/{pin} of net {name}: {load_master}/{pin} is in no Liberty file")
            pin_capacitance += cell[pin]["capacitance"]
        wire, unreached = wire_resistance(net, names, res_scale)
        unreached_loads += unreached
        couplings = []
        for aggressor, value in net.couplings.items():
            if aggressor not in slews_rise:
                raise InputError(f"aggressor {aggressor} of net {name} is no net of the SPEF")
            if slews_rise[aggressor] == "missing":
                raise InputError(f"aggressor {aggressor} of net {name} has no slew in {args.drivers}")
            if slews_rise[aggressor] is not None:
                couplings.append((aggressor, value))
        total = net.ground + sum(net.couplings.values()) + pin_capacitance
        if total <= 0:
            continue
        # Half the wire to the farthest load stands for coupling spread along
        # the route, which gives the far end's bump of an even line.
        low, low_shares = peak(fall + wire / 2, total, couplings, slews_rise, library.slew_fraction)
        high, high_shares = peak(rise + wire / 2, total, couplings, slews_fall, library.slew_fraction)
        value, shares, state = (low, low_shares, "low") if low >= high else (high, high_shares, "high")
        in_windows = None
        if windows is not None:
            in_windows = max(
                windowed_peak(low_shares, windows, slews_rise, library.slew_fraction, period),
                windowed_peak(high_shares, windows, slews_fall, library.slew_fraction, period))
        worst = max(shares, default=(0.0, ""))
        # No driver can take a net below the bump of its wire alone
        floor = max(peak(wire / 2, total, couplings, slews_rise, library.slew_fraction)[0],
                    peak(wire / 2, total, couplings, slews_fall, library.slew_fraction)[0])
        rows.append({
            "net": name, "driver": driver, "master": master, "source": source,
            "r_rise": rise, "r_fall": fall, "r_wire": wire, "c_total": total,
            "c_coupling": sum(net.couplings.values()), "aggressors": len(couplings),
            "peak": value, "floor": floor, "state": state, "worst": worst[1],
            "worst_coupling": net.couplings.get(worst[1], 0.0), "worst_share": worst[0],
            "lane_pins": sum(1 for _, _, _, load_master in net.pins if load_master == args.block_master),
            "over_lane": int(name in over),
            "couplings": couplings, "wire": wire, "in_windows": in_windows,
        })

    group = {}
    unmatched = []
    if args.group_audit:
        group, keys = group_from_audit(args.group_audit, nets, re.compile(args.group_buffers))
        with open(args.out + "group.tsv", "w") as handle:
            handle.write("root\tclass\tdriver\tlane_pins\n")
            for key in keys:
                handle.write("\t".join(key) + "\n")
    elif args.group_keys:
        group, unmatched = group_from_keys(args.group_keys, nets, drivers)

    # OUTPUT
    rows.sort(key=lambda row: -row["peak"])
    columns = ["net", "driver", "master", "holding", "r_rise_kohm", "r_fall_kohm", "r_wire_kohm",
               "c_total_ff", "c_coupling_ff", "aggressors", "peak_mv", "peak_share", "held",
               "worst_aggressor", "worst_coupling_ff", "worst_mv", "lane_pins", "over_lane",
               "release_class", "release_root", "floor_mv", "window_mv"]

    def write_rows(path, selected):
        with open(path, "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for row in selected:
                root, kind = group.get(row["net"], ("", ""))
                handle.write("\t".join(str(item) for item in [
                    row["net"], row["driver"], row["master"], row["source"],
                    f"{row['r_rise']:.3f}", f"{row['r_fall']:.3f}", f"{row['r_wire']:.3f}",
                    f"{row['c_total']:.3f}", f"{row['c_coupling']:.3f}", row["aggressors"],
                    f"{row['peak'] * supply * 1000:.1f}", f"{row['peak']:.4f}", row["state"],
                    row["worst"], f"{row['worst_coupling']:.3f}",
                    f"{row['worst_share'] * supply * 1000:.1f}",
                    row["lane_pins"], row["over_lane"], kind, root,
                    f"{row['floor'] * supply * 1000:.1f}",
                    "NA" if row["in_windows"] is None else f"{row['in_windows'] * supply * 1000:.1f}"]) + "\n")

    flagged = [row for row in rows if row["peak"] > args.threshold]
    write_rows(args.out + "nets.tsv", rows)
    write_rows(args.out + "over.tsv", flagged)
    counts = write_cures(args.out + "cures.tcl", args.level, flagged, group, library, args.threshold,
                         supply, slews_rise, slews_fall)

    lane_rows = [row for row in rows if row["lane_pins"] or row["over_lane"]]
    pin_rows = [row for row in lane_rows if row["lane_pins"]]
    group_roots = {}
    group_kinds = {}
    for row in rows:
        if row["net"] in group:
            root, kind = group[row["net"]]
            group_roots[root] = max(group_roots.get(root, 0.0), row["peak"])
            group_kinds[root] = kind
    millivolts = supply * 1000
    summary = [
        f"level {args.level}",
        f"supply_v {supply:.3f}",
        f"threshold_share {args.threshold:.3f}",
        f"threshold_mv {args.threshold * millivolts:.1f}",
        f"nets_screened {len(rows)}",
        f"coupling_entries {coupling_count}",
        f"nets_assumed_holding {assumed_nets}",
        f"loads_unreached {unreached_loads}",
        f"nets_over_threshold {len(flagged)}",
        f"worst_net {rows[0]['net'] if rows else ''}",
        f"worst_mv {rows[0]['peak'] * millivolts if rows else 0:.1f}",
        f"lane_nets {len(lane_rows)}",
        f"lane_nets_with_pin {len(pin_rows)}",
        f"lane_nets_with_pin_over_threshold {sum(1 for row in pin_rows if row['peak'] > args.threshold)}",
        f"lane_nets_over_threshold {sum(1 for row in lane_rows if row['peak'] > args.threshold)}",
        f"lane_worst_mv {max((row['peak'] for row in lane_rows), default=0) * millivolts:.1f}",
        f"release_nets_found {len(group_roots)}",
        f"release_nets_unmatched {len(unmatched)}",
        f"release_nets_over_threshold {sum(1 for value in group_roots.values() if value > args.threshold)}",
        f"release_nets_worst_mv {max(group_roots.values(), default=0) * millivolts:.1f}",
        f"release_nets_lane_pin {sum(1 for root in group_roots if group_kinds[root] == 'lane_pin')}",
        f"release_nets_lane_pin_over_threshold "
        f"{sum(1 for root, value in group_roots.items() if group_kinds[root] == 'lane_pin' and value > args.threshold)}",
        f"release_nets_over_lane {sum(1 for root in group_roots if group_kinds[root] == 'over_lane')}",
        f"release_nets_over_lane_over_threshold "
        f"{sum(1 for root, value in group_roots.items() if group_kinds[root] == 'over_lane' and value > args.threshold)}",
        f"cures_resize {counts['resize']}",
        f"cures_buffer {counts['buffer']}",
        f"cures_spacing {counts['spacing']}",
        f"cures_area_um2 {counts['area']:.1f}",
        f"nets_over_threshold_at_floor {sum(1 for row in flagged if row['floor'] > args.threshold)}",
    ]
    for limit in (0.05, 0.10, 0.15, 0.20, 0.25, 0.30):
        summary.append(f"nets_over_{round(limit * 100)}pct {sum(1 for row in rows if row['peak'] > limit)}")
    if windows is not None:
        in_windows = [row for row in rows if row["in_windows"] > args.threshold]
        kinds = {}
        for name in nets:
            kind = "sync" if windows[name] is not None else "any time"
            kinds[kind] = kinds.get(kind, 0) + 1
        summary += [
            f"window_clock {window_clock}",
            f"window_period_ps {period:.1f}",
            f"nets_with_window {kinds.get('sync', 0)}",
            f"nets_switching_any_time {kinds.get('any time', 0)}",
            f"nets_over_threshold_in_windows {len(in_windows)}",
            f"worst_in_windows_mv {max((row['in_windows'] for row in rows), default=0) * millivolts:.1f}",
            f"lane_nets_over_threshold_in_windows {sum(1 for row in lane_rows if row['in_windows'] > args.threshold)}",
            f"flagged_nets_under_threshold_in_windows {sum(1 for row in flagged if row['in_windows'] <= args.threshold)}",
        ]
        write_rows(args.out + "over_windows.tsv", in_windows)
    with open(args.out + "summary.rpt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(f"crosstalk: {line}" for line in summary))
    if unmatched:
        with open(args.out + "unmatched.txt", "w") as handle:
            handle.write("\n".join(unmatched) + "\n")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"crosstalk_screen: {error}", file=sys.stderr)
        sys.exit(1)
