"""Give a block abstract's pins the metal that the block itself joins to them.

The abstract of the lane keeps its real shapes within 1 um of its edges, as
obstructions. Among them are the lane's own wires on each pin: a copy of the
pin's rectangle, or a wire that runs on from the pin's inner end. Read as an
obstruction, that metal belongs to no net, so the end-of-line keep-out of the
pin's inner end falls on it, and the routing check of the top marks both
corners of each such pin (460 markers on M5 in run top-r1).

Metal that overlaps a pin on the same layer is that pin's net: in the lane it
would otherwise be a short, which the lane's own routing check rules out. Each
obstruction rectangle that overlaps the pins of exactly one name is moved into
that pin's first port; a copy of a pin rectangle is dropped. The closure
over the lane's inside (more than 2 um in both directions) and any rectangle
over pins of two names stay obstructions, since no one net owns them.

    python3 abstract_pins.py IN.lef OUT.lef
"""

import collections
import sys


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def parse(lines):
    """Pin and obstruction rectangles by layer, with the line of each."""
    pins = collections.defaultdict(list)  # layer: [(rect, pin)]
    obstructions = []  # (line index, layer, rect)
    section, pin, layer = None, None, None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, pin = "pin", words[1]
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
    return pins, obstructions


def main(source, target):
    lines = open(source).read().split("\n")
    pins, obstructions = parse(lines)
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

    # Write the moved rectangles at the end of each pin's first port.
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
        out.append(line)

    # An OBS layer left with no rectangle is removed.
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
          f"closure stay obstructions")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
