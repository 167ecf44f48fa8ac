import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict


# TECHNOLOGY
class Technology:
    """Layer order, default widths and via layers from the technology LEF and
    the DEF's own vias."""

    def __init__(self, lef_path):
        self.order = []
        self.width = {}
        self.vias = {}
        layer = None
        via = None
        with open(lef_path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] in ("ROUTING", "CUT"):
                    self.order.append(layer)
                elif words[0] == "WIDTH" and layer and layer not in self.width and len(words) == 3:
                    self.width[layer] = round(float(words[1]) * 1000)
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                    layer = None
                elif words[0] == "LAYER" and via is not None:
                    self.vias[via].append(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) == 2 and words[1] == via:
                    via = None

    def add_def_vias(self, text):
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "VIAS"), re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", match.group(2))
            if layers:
                self.vias[match.group(1)] = [layers.group(1), layers.group(2)]
            else:
                self.vias[match.group(1)] = re.findall(r"\+ RECT (\S+)", match.group(2))

    def metals(self, via):
        metals = [layer for layer in self.vias[via] if layer.startswith("M")]
        return sorted(set(metals), key=self.order.index)

    def cut(self, via):
        return next(layer for layer in self.vias[via] if layer.startswith("V"))

    def rank(self, layer):
        return self.order.index(layer)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    return match.group(1) if match else ""


# NETS
def split_records(body):
    """Net records of a NETS or SPECIALNETS section, in order."""
    records = []
    current = []
    for line in body.splitlines(keepends=True):
        if line.startswith("    - ") and not current:
            current = [line]
        elif current:
            current.append(line)
        if current and line.rstrip().endswith(";"):
            records.append("".join(current))
            current = []
    return records


def record_name(record):
    return record.split(None, 2)[1]


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.nets = {}
        for record in split_records(section(self.text, "NETS")):
            self.nets[plain(record_name(record))] = record
        self.special = split_records(section(self.text, "SPECIALNETS"))

    def write(self, path, nets, special):
        text = self.text
        net_body = "".join(nets)
        special_body = "".join(special)
        text = re.sub(r"^NETS \d+ ;\n.*?^END NETS\n",
                      lambda _: f"NETS {len(nets)} ;\n{net_body}END NETS\n", text, flags=re.M | re.S)
        if re.search(r"^SPECIALNETS ", text, re.M):
            text = re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n",
                          lambda _: f"SPECIALNETS {len(special)} ;\n{special_body}END SPECIALNETS\n",
                          text, flags=re.M | re.S)
        else:
            text = text.replace("\nNETS ", f"\nSPECIALNETS {len(special)} ;\n{special_body}END SPECIALNETS\n\nNETS ", 1)
        with open(path, "w") as handle:
            handle.write(text)


def split_record(record):
    """Header (name, pins and properties) and routing statements of a net."""
    body = record.rstrip().rstrip(";").rstrip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
    if not match:
        return body, ""
    return body[:match.start()].rstrip(), body[match.end():]


def elements(routing, technology):
    """Segments, vias and patches of a routing text, in absolute coordinates:
    ('seg', layer, x1, y1, x2, y2, ext1, ext2), ('via', name, x, y),
    ('rect', layer, x1, y1, x2, y2)."""
    found = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        previous = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if previous is not None:
                    found.append(("seg", layer, previous[0], previous[1], x, y, previous[2], extension))
                previous = (x, y, extension)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
                found.append(("rect", layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                position = close + 1
            elif token in ("TAPER", "VIRTUAL"):
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            else:
                found.append(("via", token, previous[0], previous[1]))
                metals = technology.metals(token)
                layer = metals[1] if layer == metals[0] else metals[0]
                position += 1
    return [normal(element) for element in found]


def normal(element):
    if element[0] == "seg":
        kind, layer, x1, y1, x2, y2, ext1, ext2 = element
        if (x2, y2) < (x1, y1):
            x1, y1, x2, y2, ext1, ext2 = x2, y2, x1, y1, ext2, ext1
        return (kind, layer, x1, y1, x2, y2, ext1, ext2)
    return element


def element_layers(element, technology):
    if element[0] == "via":
        return [technology.cut(element[1])] + technology.metals(element[1])
    return [element[1]]


def element_text(element):
    if element[0] == "seg":
        _, layer, x1, y1, x2, y2, ext1, ext2 = element
        first = f"( {x1} {y1}{'' if ext1 is None else f' {ext1}'} )"
        second = f"( {x2} {y2}{'' if ext2 is None else f' {ext2}'} )"
        return f"{layer} {first} {second}"
    if element[0] == "via":
        return None
    _, layer, x1, y1, x2, y2 = element
    return f"{layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )"


def routing_text(found, technology):
    statements = []
    for element in found:
        if element[0] == "via":
            statements.append(f"{technology.metals(element[1])[0]} ( {element[2]} {element[3]} ) {element[1]}")
        else:
            statements.append(element_text(element))
    if not statements:
        return ""
    return "\n      + ROUTED " + "\n      NEW ".join(statements)


def net_width(header, layer, technology, rules):
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    if rule and layer in rules.get(rule.group(1), {}):
        return rules[rule.group(1)][layer]
    return technology.width[layer]


def nondefault_rules(text):
    rules = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NONDEFAULTRULES"), re.M | re.S):
        rules[match.group(1)] = {layer: int(width) for layer, width in
                                 re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
    return rules


# HOLD
# Every net but the changed ones becomes special, its wires drawn as fixed
# rectangles and its vias as special vias, so the router keeps clear of them
# and moves none.
def special_record(record, technology, rules):
    header, routing = split_record(record)
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    shapes = []
    vias = []
    for element in elements(routing, technology):
        if element[0] == "via":
            vias.append(f"{technology.metals(element[1])[0]} 0 ( {element[2]} {element[3]} ) {element[1]}")
        elif element[0] == "rect":
            _, layer, x1, y1, x2, y2 = element
            shapes.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            _, layer, x1, y1, x2, y2, ext1, ext2 = element
            half = net_width(header, layer, technology, rules) // 2
            ext1 = half if ext1 is None else ext1
            ext2 = half if ext2 is None else ext2
            if y1 == y2:
                box = (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
            else:
                box = (x1 - half, y1 - ext1, x2 + half, y2 + ext2)
            shapes.append(f"+ RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    lines = [header]
    if vias:
        lines.append("+ ROUTED " + "\n      NEW ".join(vias))
    lines.extend(shapes)
    return "\n      ".join(lines) + " ;\n"


# Changed nets with wire from V4 up are routed in a pass of their own, with
# the level's layers: the router takes a net whose wire lies above its
# layers for a new route. The others go first, with M2 to M4 alone.
def hold(arguments):
    design = Design(arguments.design)
    technology = Technology(arguments.tech_lef)
    technology.add_def_vias(design.text)
    rules = nondefault_rules(design.text)
    changed = set(read_list(arguments.changed))
    missing = changed - set(design.nets)
    if missing:
        raise SystemExit(f"changed nets missing from {arguments.design}: {sorted(missing)[:5]}")
    limit = technology.rank(arguments.top_layer)
    routed = []
    special = list(design.special)
    for name, record in design.nets.items():
        high = any(max(technology.rank(layer) for layer in element_layers(piece, technology)) > limit
                   for piece in elements(split_record(record)[1], technology))
        if name in changed and high == (arguments.route_pass == "high"):
            routed.append(record)
        else:
            special.append(special_record(record, technology, rules))
    design.write(arguments.out, routed, special)
    print(f"hold: {len(special) - len(design.special)} nets held as special wiring, "
          f"{len(routed)} changed nets {'with' if arguments.route_pass == 'high' else 'without'} wire above {arguments.top_layer} to route")


# STUBS
# A net that loses a pin loses the wire from that pin back to the first
# junction or remaining pin; nothing else of it changes.
def prune(arguments):
    design = Design(arguments.design)
    technology = Technology(arguments.tech_lef)
    technology.add_def_vias(design.text)
    pins = read_pins(arguments.pins)
    report = []
    nets = []
    for name, record in design.nets.items():
        if name not in pins or not pins[name]["removed"]:
            nets.append(record)
            continue
        header, routing = split_record(record)
        found = elements(routing, technology)
        kept_elements = prune_net(found, pins[name], technology, technology.rank(arguments.top_layer))
        removed = len(found) - len(kept_elements)
        report.append(f"{name}: {removed} of {len(found)} wire pieces removed with {len(pins[name]['removed'])} pins")
        nets.append(header + routing_text(kept_elements, technology) + " ;\n")
    design.write(arguments.out, nets, design.special)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"prune: {len(report)} nets lost pins")


def inside(box, layer, x, y):
    return layer in box[0].split("+") and box[1] <= x <= box[3] and box[2] <= y <= box[4]


def prune_net(found, pins, technology, limit):
    # Segments are split wherever another piece of the net ends on them.
    points = defaultdict(set)
    for element in found:
        if element[0] == "seg":
            points[element[1]].update({(element[2], element[3]), (element[4], element[5])})
        elif element[0] == "via":
            for layer in technology.metals(element[1]):
                points[layer].add((element[2], element[3]))
    pieces = []
    for element in found:
        if element[0] != "seg":
            pieces.append(element)
            continue
        _, layer, x1, y1, x2, y2, ext1, ext2 = element
        cuts = sorted(point for point in points[layer]
                      if (x1 == x2 == point[0] and y1 < point[1] < y2) or (y1 == y2 == point[1] and x1 < point[0] < x2))
        chain = [(x1, y1, ext1)] + [(x, y, None) for x, y in cuts] + [(x2, y2, ext2)]
        for start, end in zip(chain, chain[1:]):
            pieces.append(("seg", layer, start[0], start[1], end[0], end[1], start[2], end[2]))

    # GRAPH
    # Nodes are points on a layer; a patch hangs on its point.
    edges = defaultdict(set)
    ends = {}
    for index, piece in enumerate(pieces):
        if piece[0] == "seg":
            nodes = [(piece[1], piece[2], piece[3]), (piece[1], piece[4], piece[5])]
        elif piece[0] == "via":
            nodes = [(layer, piece[2], piece[3]) for layer in technology.metals(piece[1])]
        else:
            nodes = [(piece[1], piece[2], piece[3])]
        ends[index] = nodes
        for node in nodes:
            edges[node].add(index)

    def touches(node, boxes):
        return any(inside(box[2:], *node) for box in boxes)

    # A stub that climbs to V4 or above ends there: that wire stays, with an
    # open end, since the masks from V4 up must not change.
    def high(index):
        return max(technology.rank(layer) for layer in element_layers(pieces[index], technology)) > limit

    dead = set()
    pending = [node for node in edges if touches(node, pins["removed"]) and not touches(node, pins["kept"])]
    while pending:
        node = pending.pop()
        live = [index for index in edges[node] if index not in dead and pieces[index][0] != "rect"]
        if len(live) > 1 or touches(node, pins["kept"]) or any(high(index) for index in live):
            continue
        for index in edges[node]:
            if pieces[index][0] == "rect":
                dead.add(index)
        for index in live:
            dead.add(index)
            pending.extend(other for other in ends[index] if other != node)
    return [piece for index, piece in enumerate(pieces) if index not in dead]


# SPLICE
def splice(arguments):
    design = Design(arguments.design)
    held = Design(arguments.held)
    routed = Design(arguments.routed)
    technology = Technology(arguments.tech_lef)
    technology.add_def_vias(design.text)

    # What the router added to and took from each net it routed.
    nets = []
    taken = 0
    for name, record in design.nets.items():
        if name not in held.nets:
            nets.append(record)
            continue
        before = Counter(elements(split_record(held.nets[name])[1], technology))
        after = Counter(elements(split_record(routed.nets[name])[1], technology))
        header, routing = split_record(record)
        pieces = Counter(elements(routing, technology))
        if before - after - pieces:
            raise SystemExit(f"splice: the router took wire from {name} that it does not have")
        taken += sum((before - after).values())
        pieces = pieces - (before - after) + (after - before)
        nets.append(header + routing_text(sorted(pieces.elements(), key=str), technology) + " ;\n")
    design.write(arguments.out, nets, design.special)
    print(f"splice: {len(held.nets)} nets take the router's wiring, {taken} pieces of their old wire were moved by it")


# WIRES FOR THE DATABASE
# The layout database takes the spliced wiring net by net, as lists of
# segments, vias and patches.
def wires(arguments):
    design = Design(arguments.design)
    technology = Technology(arguments.tech_lef)
    technology.add_def_vias(design.text)
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by flow/eco/spare_def.py from {arguments.design}\n")
        handle.write("set eco_wires [dict create]\n")
        for name in read_list(arguments.changed):
            if name not in design.nets:
                continue
            items = []
            for element in elements(split_record(design.nets[name])[1], technology):
                if element[0] == "via":
                    items.append(f"{{via {element[1]} {technology.metals(element[1])[0]} {element[2]} {element[3]}}}")
                else:
                    items.append("{" + " ".join("-" if value is None else str(value) for value in element) + "}")
            handle.write(f"dict set eco_wires {{{record_name(design.nets[name])}}} {{{' '.join(items)}}}\n")


# COMPARE
def wiring(design, technology):
    return {name: Counter(elements(split_record(record)[1], technology)) for name, record in design.nets.items()}


def cells_of(text):
    """Cell name -> (master, status, place and orientation)."""
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", section(text, "COMPONENTS"), re.M):
        cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    return cells


def compare(arguments):
    before = Design(arguments.before)
    after = Design(arguments.after)
    technology = Technology(arguments.tech_lef)
    technology.add_def_vias(before.text)
    technology.add_def_vias(after.text)
    changed = set(read_list(arguments.changed))
    limit = technology.rank(arguments.top_layer)
    old = wiring(before, technology)
    new = wiring(after, technology)
    rerouted = set()
    high = []
    lines = []
    added_length = 0
    for name in sorted(set(old) | set(new)):
        old_net = old.get(name, Counter())
        new_net = new.get(name, Counter())
        if old_net == new_net and (name in old) == (name in new):
            continue
        rerouted.add(name)
        lost = old_net - new_net
        gained = new_net - old_net
        for element in list(lost) + list(gained):
            if max(technology.rank(layer) for layer in element_layers(element, technology)) > limit:
                high.append(f"{name}: {element}")
        length = sum(abs(e[4] - e[2]) + abs(e[5] - e[3]) for e in gained.elements() if e[0] == "seg")
        added_length += length
        lines.append(f"{name}: {sum(lost.values())} pieces lost, {sum(gained.values())} gained, "
                     f"{length / 1000:.2f} um of wire added{'' if name in changed else ' (not a changed net)'}")
    special_same = before.special == after.special
    old_cells = cells_of(before.text)
    new_cells = cells_of(after.text)
    added = set(new_cells) - set(old_cells)
    removed = set(old_cells) - set(new_cells)
    common = set(old_cells) & set(new_cells)
    resized = {name for name in common if old_cells[name][0] != new_cells[name][0]}
    moved = {name for name in common if old_cells[name][1:] != new_cells[name][1:]}
    summary = [
        f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
        f"nets rerouted {len(rerouted)}",
        f"changed nets {len(changed)}",
        f"rerouted nets that are not changed nets {len(rerouted - changed)}",
        f"changed nets left as they were {len(changed - rerouted)}",
        f"pieces above {arguments.top_layer} lost or gained {len(high)}",
        f"special wiring unchanged {'yes' if special_same else 'no'}",
        f"wire added {added_length / 1000:.2f} um",
    ]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(summary) + "\n\n" + "\n".join(lines + high) + "\n")
    print("\n".join(summary))
    if rerouted - changed or high or not special_same or added or removed or resized or moved:
        raise SystemExit("compare: cells, wiring outside the changed nets, or wiring above the ECO's layers differ")


# BLOCKED SPARES
# A violation that the router leaves on a used spare's own pins bars that
# spare, and the edit is made again without it.
def blocked(arguments):
    sizes = {}
    with open(arguments.cell_lef) as handle:
        macro = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    with open(arguments.design) as handle:
        text = handle.read()
    spares = []
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+) \+ \S+ \( (\d+) (\d+) \)", section(text, "COMPONENTS"), re.M):
        width, height = sizes.get(match.group(2), (0, 0))
        x, y = int(match.group(3)), int(match.group(4))
        spares.append((match.group(1), x, y, x + width, y + height))
    report = ""
    for path in arguments.drc:
        with open(path) as handle:
            report += handle.read()
    found = set()
    outside = 0
    for x1, y1, x2, y2 in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report):
        x = (float(x1) + float(x2)) * 500
        y = (float(y1) + float(y2)) * 500
        hits = [name for name, left, bottom, right, top in spares if left <= x <= right and bottom <= y <= top]
        found.update(hits)
        outside += not hits
    old = set(read_list(arguments.out)) if os.path.exists(arguments.out) else set()
    with open(arguments.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(old | found)))
    print(f"blocked: {len(found - old)} spares barred for violations on their pins, {outside} violations elsewhere")
    return 1 if found - old else 0


def read_list(path):
    with open(path) as handle:
        return [plain(line.strip()) for line in handle if line.strip()]


def read_pins(path):
    with open(path) as handle:
        return {plain(name): value for name, value in json.load(handle).items()}


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("hold", "prune", "splice", "wires", "compare", "blocked"):
        command = commands.add_parser(name)
        command.add_argument("--tech-lef", required=True)
        if name == "blocked":
            command.add_argument("--cell-lef", required=True)
            command.add_argument("--drc", nargs="+", required=True)
        if name == "compare":
            command.add_argument("--before", required=True)
            command.add_argument("--after", required=True)
            command.add_argument("--top-layer", default="M4")
        else:
            command.add_argument("--design", required=True)
            command.add_argument("--out", required=True)
        if name in ("hold", "wires", "compare"):
            command.add_argument("--changed", required=True)
        if name == "hold":
            command.add_argument("--route-pass", choices=["low", "high"], required=True)
            command.add_argument("--top-layer", default="M4")
        if name == "splice":
            command.add_argument("--routed", required=True)
            command.add_argument("--held", required=True)
        if name == "prune":
            command.add_argument("--pins", required=True)
            command.add_argument("--top-layer", default="M4")
        if name in ("prune", "compare"):
            command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    commands = {"hold": hold, "prune": prune, "splice": splice, "wires": wires, "compare": compare, "blocked": blocked}
    return commands[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
