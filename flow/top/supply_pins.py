import collections
import sys
from decimal import Decimal


# The obstruction of the strap layer is cut back this far from every strap.
# It is M9's spacing for wide metal with a long parallel run in the
# technology LEF, so no via that the chip drops on a strap stands closer to
# the obstruction than the strap itself may. The 1.1 um gaps between straps
# are then open, and no wire fits in them.
CLEARANCE_UM = Decimal("1.0")


def read_straps(path):
    lines = open(path).read().split("\n")
    words = lines[0].split()
    if len(words) != 2 or words[0] != "UNITS":
        raise SystemExit(f"{path}: the first line is not UNITS")
    units = int(words[1])
    straps = collections.defaultdict(list)  # net: [(layer, rect)]
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        net, layer, *rect = words
        straps[net].append((layer, tuple(int(value) for value in rect)))
    for net in straps:
        straps[net].sort(key=lambda strap: (strap[1][0], strap[1][1]))
    return units, straps


def microns(value, units):
    return f"{Decimal(value) / units:f}"


def database_units(text, units):
    return int((Decimal(text) * units).to_integral_value())


def subtract(box, holes):
    """The box less the holes, as columns of rectangles."""
    left, bottom, right, top = box
    holes = [hole for hole in holes
             if hole[0] < right and hole[2] > left and hole[1] < top and hole[3] > bottom]
    edges = sorted({left, right} | {x for hole in holes for x in (hole[0], hole[2]) if left < x < right})
    found = []  # [left, right, free spans]
    for start, end in zip(edges, edges[1:]):
        covering = sorted((max(hole[1], bottom), min(hole[3], top))
                          for hole in holes if hole[0] <= start and hole[2] >= end)
        spans, low = [], bottom
        for hole_bottom, hole_top in covering:
            if hole_bottom > low:
                spans.append((low, hole_bottom))
            low = max(low, hole_top)
        if low < top:
            spans.append((low, top))
        if found and found[-1][1] == start and found[-1][2] == spans:
            found[-1][1] = end
        else:
            found.append([start, end, spans])
    return [(start, low, end, high) for start, end, spans in found for low, high in spans]


def main(source, straps_file, target):
    units, straps = read_straps(straps_file)
    layers = {layer for entries in straps.values() for layer, rect in entries}
    if not straps:
        raise SystemExit(f"{straps_file}: the database has no supply straps on the pin layer")
    if len(layers) != 1:
        raise SystemExit(f"{straps_file}: straps on several layers ({', '.join(sorted(layers))})")
    layer = layers.pop()
    clearance = int(CLEARANCE_UM * units)
    holes = [(rect[0] - clearance, rect[1] - clearance, rect[2] + clearance, rect[3] + clearance)
             for entries in straps.values() for strap_layer, rect in entries]

    lines = open(source).read().split("\n")
    out, section, pin, layer_now = [], None, None, None
    pins_done, obstruction_before, obstruction_after = set(), 0, 0
    for line in lines:
        words = line.split()
        keyword = words[0] if words else ""

        # PINS
        if keyword == "PIN":
            section, pin = "pin", words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "END" and len(words) == 1 and section == "port":
            if pin in straps and pin not in pins_done:
                indent = line[:len(line) - len(line.lstrip())]
                out.append(f"{indent}  LAYER {layer} ;")
                for strap_layer, rect in straps[pin]:
                    out.append(f"{indent}    RECT  " + " ".join(microns(value, units) for value in rect) + " ;")
                pins_done.add(pin)
            section = "pin"
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None

        # OBSTRUCTION OF THE PIN LAYER
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section == "obs":
            section = None
        elif keyword == "LAYER" and section == "obs":
            layer_now = words[1]
        elif keyword == "RECT" and section == "obs" and layer_now == layer:
            box = tuple(database_units(value, units) for value in words[1:5])
            obstruction_before += 1
            indent = line[:len(line) - len(line.lstrip())]
            for piece in subtract(box, holes):
                out.append(f"{indent}RECT  " + " ".join(microns(value, units) for value in piece) + " ;")
                obstruction_after += 1
            continue
        elif keyword in ("POLYGON", "PATH") and section == "obs" and layer_now == layer:
            raise SystemExit(f"{source}: an obstruction {keyword} on {layer} is not handled")
        out.append(line)

    missing = sorted(set(straps) - pins_done)
    if missing:
        raise SystemExit(f"{source}: no pin with a port for the straps of {', '.join(missing)}")

    # Obstruction layers left empty
    cleaned = []
    for index, line in enumerate(out):
        words = line.split()
        if words and words[0] == "LAYER" and index + 1 < len(out):
            following = out[index + 1].split()
            if following and following[0] in ("LAYER", "END"):
                continue
        cleaned.append(line)
    open(target, "w").write("\n".join(cleaned))
    print(f"supply pins on {layer}: "
          + ", ".join(f"{net} {len(entries)} straps" for net, entries in sorted(straps.items()))
          + f"; {layer} obstruction cut {CLEARANCE_UM} um back from the straps, "
          f"{obstruction_before} rectangles before and {obstruction_after} after")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: supply_pins.py IN.lef STRAPS.txt OUT.lef")
    main(*sys.argv[1:])
