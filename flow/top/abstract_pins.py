import collections
import sys


# The abstract has no cut layers, so the router outside the block cannot see
# the block's via under a pin. The metal layers on either side of each signal
# pin are closed over its footprint, and the pin is reached on its own layer
# (17 V4 and 1 V5 spacing markers at the lanes' pins before, run top-r2).
FOOTPRINT_MARGIN = 0.05


def neighbours(layer):
    if not (layer.startswith("M") and layer[1:].isdigit()):
        return ()
    number = int(layer[1:])
    return tuple(f"M{n}" for n in (number - 1, number + 1) if n >= 1)


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def parse(lines):
    pins = collections.defaultdict(list)  # layer: [(rect, pin)]
    obstructions = []  # (line index, layer, rect)
    supplies = set()
    size = None
    section, pin, layer = None, None, None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[layer].append((rect, pin))
            else:
                obstructions.append((index, layer, rect))
        elif words[0] in ("POLYGON", "PATH", "VIA") and section == "obs":
            raise SystemExit(f"line {index + 1}: an obstruction {words[0]} is not handled")
    supply_rects = collections.defaultdict(list)
    for layer in pins:
        supply_rects[layer] = [rect for rect, name in pins[layer] if name in supplies]
        pins[layer] = [(rect, name) for rect, name in pins[layer] if name not in supplies]
    if size is None:
        raise SystemExit("the macro has no SIZE")
    return size, pins, obstructions, supply_rects


def edge(box, size):
    if box[1] <= 0:
        return "south"
    if box[3] >= size[1]:
        return "north"
    if box[0] <= 0:
        return "west"
    if box[2] >= size[0]:
        return "east"
    return None


def bounds(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


def widened(box, side):
    """The pin's metal, widened across its run."""
    left, bottom, right, top = box
    if side in ("west", "east"):
        return (left, bottom - FOOTPRINT_MARGIN, right, top + FOOTPRINT_MARGIN)
    return (left - FOOTPRINT_MARGIN, bottom, right + FOOTPRINT_MARGIN, top)


def short_of(box, supply, side):
    """The part of the footprint between the block's edge and a supply strap."""
    left, bottom, right, top = box
    if side == "south":
        top = min(top, supply[1] - FOOTPRINT_MARGIN)
    elif side == "north":
        bottom = max(bottom, supply[3] + FOOTPRINT_MARGIN)
    elif side == "west":
        right = min(right, supply[0] - FOOTPRINT_MARGIN)
    else:
        left = max(left, supply[2] + FOOTPRINT_MARGIN)
    return (left, bottom, right, top)


def main(source, target):
    lines = open(source).read().split("\n")
    size, pins, obstructions, supply_rects = parse(lines)
    # PIN METAL
    # The block's own metal on a pin (a copy of the pin, or its wire running on
    # from the pin's inner end) was an obstruction of no net, and the pin end's
    # keep-out fell on it (460 end-of-line markers on M5 at the lanes' pins,
    # run top-r1). Metal that overlaps one signal pin is that pin's net, since
    # the block's routing check rules out a short. Supply pins and the closure
    # over the block's inside keep their shapes.
    dropped, moved = set(), collections.defaultdict(list)  # pin: [(layer, rect)]
    kept = 0
    for index, layer, rect in obstructions:
        owners = {name for pin_rect, name in pins.get(layer, []) if overlaps(rect, pin_rect)}
        if not owners:
            continue
        if len(owners) > 1 or min(rect[2] - rect[0], rect[3] - rect[1]) > 2.0:
            kept += 1
            continue
        name = owners.pop()
        dropped.add(index)
        if not any(rect == pin_rect for pin_rect, owner in pins[layer] if owner == name):
            moved[name].append((layer, rect))

    # FOOTPRINTS
    footprints = collections.defaultdict(list)  # layer: [rect]
    for layer, entries in pins.items():
        if not neighbours(layer):
            continue
        by_pin = collections.defaultdict(list)
        for rect, name in entries:
            by_pin[name].append(rect)
        for rect, name in ((r, n) for n, rects in moved.items() for l, r in rects if l == layer):
            by_pin[name].append(rect)
        for name, rects in by_pin.items():
            side = edge(bounds(rects), size)
            if side is None:
                raise SystemExit(f"pin {name} on {layer} is not on an edge of the macro")
            box = widened(bounds(rects), side)
            for neighbour in neighbours(layer):
                # Supply straps on the neighbouring layer stay open for the grid above.
                closed = box
                for supply in supply_rects.get(neighbour, []):
                    if overlaps(box, supply):
                        closed = short_of(closed, supply, side)
                if closed[2] > closed[0] and closed[3] > closed[1]:
                    footprints[neighbour].append(closed)

    # OUTPUT
    out, section, pin, port_done = [], None, None, set()
    for index, line in enumerate(lines):
        words = line.split()
        if index in dropped:
            continue
        if words and words[0] == "PIN":
            section, pin = "pin", words[1]
        if words and words[0] == "END" and len(words) == 1 and section == "pin" and pin not in port_done:
            port_done.add(pin)
            for layer, rect in moved.get(pin, []):
                out.append(f"      LAYER {layer} ;")
                out.append("        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
        if words and words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        if words and words[0] == "OBS":
            out.append(line)
            for layer in sorted(footprints):
                out.append(f"      LAYER {layer} ;")
                for box in footprints[layer]:
                    out.append("        RECT  " + " ".join(f"{value:.4f}" for value in box) + " ;")
            continue
        out.append(line)

    # Empty obstruction layers
    cleaned = []
    for index, line in enumerate(out):
        words = line.split()
        if words and words[0] == "LAYER" and index + 1 < len(out):
            following = out[index + 1].split()
            if following and following[0] in ("LAYER", "END"):
                continue
        cleaned.append(line)
    open(target, "w").write("\n".join(cleaned))
    copies = len(dropped) - sum(len(rects) for rects in moved.values())
    print(f"obstructions on pins: {len(dropped)} ({copies} copies of a pin dropped, "
          f"{len(dropped) - copies} moved into {len(moved)} pins); {kept} over several pins or the "
          f"closure stay obstructions; footprints closed: "
          + ", ".join(f"{len(boxes)} on {layer}" for layer, boxes in sorted(footprints.items())))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: abstract_pins.py IN.lef OUT.lef")
    main(*sys.argv[1:])
