"""Pin access of the spare cells in a routed DEF.

A spare pin counts as reachable when an M2 track of the DEF crosses its M1
shape at a point where no other net's M2 lies within one pitch, and an M3 track within
one pitch of that point is free of other nets' M3 for two pitches either
way. The cluster's own tie nets do not block, since a change that uses a
spare takes their stubs away.
"""
import argparse
import bisect
import re
import sys
from collections import defaultdict

PITCH = 36
HALF_WIDTH = 9
VIA_PAD = 20


def fail(message):
    print(f"spare access: {message}", file=sys.stderr)
    sys.exit(2)


def lef_pins(paths, masters):
    pins = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer == "M1" and pin not in ("VDD", "VSS"):
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pins.setdefault(macro, {}).setdefault(pin, []).append((x0, y0, x1, y1))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    missing = [master for master in masters if master not in pins]
    if missing:
        fail(f"no M1 pin shapes for {', '.join(missing)}")
    return pins, sizes


def read_def(path):
    """Spare placements, and the M2 and M3 shapes of every routed net."""
    spares = {}
    shapes = {"M2": defaultdict(list), "M3": defaultdict(list)}
    tracks = {"M2": set(), "M3": set()}
    units = None
    section = None
    net = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "TRACKS" and (words[1], words[-2]) in (("Y", "M2"), ("X", "M3")):
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks[words[-2]].update(range(start, start + count * step, step))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("spare_"):
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    fail(f"unplaced spare {words[1]}")
                spares[words[1]] = (words[2], int(match[1]), int(match[2]), match[3])
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\w+)\s+(.*)", line)
                if not match:
                    continue
                layer, rest = match[1], match[2]
                points = point.findall(rest)
                if not points:
                    fail(f"unread wiring line of {net}: {line.strip()}")
                x, y = int(points[0][0]), int(points[0][1])
                if "RECT" in rest:
                    dx0, dy0, dx1, dy1 = (int(value) for value in re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest).groups())
                    if layer in shapes:
                        shapes[layer][net].append((x + dx0, y + dy0, x + dx1, y + dy1))
                    continue
                via = re.search(r"\)\s+(VIA\w+|\w+via\w*)", rest)
                if via or len(points) == 1:
                    name = via[1] if via else ""
                    for via_layer, lower in (("M2", "VIA12"), ("M2", "VIA23"), ("M3", "VIA23"), ("M3", "VIA34")):
                        if name.startswith(lower) and via_layer in shapes:
                            shapes[via_layer][net].append((x - VIA_PAD, y - VIA_PAD, x + VIA_PAD, y + VIA_PAD))
                    continue
                x2 = x if points[1][0] == "*" else int(points[1][0])
                y2 = y if points[1][1] == "*" else int(points[1][1])
                if layer in shapes:
                    shapes[layer][net].append((min(x, x2) - HALF_WIDTH, min(y, y2) - HALF_WIDTH,
                                               max(x, x2) + HALF_WIDTH, max(y, y2) + HALF_WIDTH))
    if units is None:
        fail("no UNITS line")
    if not tracks["M2"] or not tracks["M3"]:
        fail("no M2 rows of tracks or no M3 columns")
    return units, spares, shapes, sorted(tracks["M2"]), sorted(tracks["M3"])


def overlaps(box, others):
    x0, y0, x1, y1 = box
    return any(a0 < x1 and a1 > x0 and b0 < y1 and b1 > y0 for a0, b0, a1, b1 in others)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="spares wired into the logic by a change, one a line")
    args = parser.parse_args()

    units, spares, shapes, rows, columns = read_def(args.def_file)
    if not spares:
        fail("no spare cell in the DEF")
    used = set()
    if args.used:
        used = set(open(args.used).read().split())
    masters = sorted({master for master, *_ in spares.values()})
    pins, sizes = lef_pins(args.lef, masters)

    # A coarse bin index keeps the search near each pin.
    bins = {layer: defaultdict(list) for layer in shapes}
    for layer, nets in shapes.items():
        for net, boxes in nets.items():
            for box in boxes:
                for bx in range(box[0] // 2000, box[2] // 2000 + 1):
                    for by in range(box[1] // 2000, box[3] // 2000 + 1):
                        bins[layer][(bx, by)].append((net, box))

    def near(layer, box, own):
        found = []
        for bx in range(box[0] // 2000, box[2] // 2000 + 1):
            for by in range(box[1] // 2000, box[3] // 2000 + 1):
                found += [shape for net, shape in bins[layer][(bx, by)] if net not in own]
        return found

    blocked = []
    count = 0
    for name, (master, x, y, orient) in sorted(spares.items()):
        if name in used:
            continue
        cluster = name.split("_")[1]
        own = {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}
        height = round(sizes[master][1] * units)
        for pin, rects in sorted(pins[master].items()):
            count += 1
            reachable = False
            for rx0, ry0, rx1, ry1 in rects:
                px0, px1 = x + round(rx0 * units), x + round(rx1 * units)
                if orient in ("FS", "S"):
                    py0, py1 = y + height - round(ry1 * units), y + height - round(ry0 * units)
                else:
                    py0, py1 = y + round(ry0 * units), y + round(ry1 * units)
                for track in rows[bisect.bisect_left(rows, py0):bisect.bisect_right(rows, py1)]:
                    m2 = (px0 - PITCH, track - HALF_WIDTH, px1 + PITCH, track + HALF_WIDTH)
                    if overlaps(m2, near("M2", m2, own)):
                        continue
                    centre = (px0 + px1) // 2
                    for column in columns[bisect.bisect_left(columns, centre - PITCH):bisect.bisect_right(columns, centre + PITCH)]:
                        m3 = (column - HALF_WIDTH, track - 2 * PITCH, column + HALF_WIDTH, track + 2 * PITCH)
                        if not overlaps(m3, near("M3", m3, own)):
                            reachable = True
                            break
                    if reachable:
                        break
                if reachable:
                    break
            if not reachable:
                blocked.append(f"{name}/{pin}")

    with open(args.report, "w") as report:
        report.write(f"spare pins {count}, reachable on M2 and M3 {count - len(blocked)}, blocked {len(blocked)}\n")
        for pin in blocked:
            report.write(f"blocked {pin}\n")
    print(f"spare pins {count}, reachable on M2 and M3 {count - len(blocked)}, blocked {len(blocked)}")
    sys.exit(1 if blocked else 0)


if __name__ == "__main__":
    main()
