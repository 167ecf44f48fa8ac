import sys

CASES = ("strap_removed", "strap_on_other_net", "strap_covered")


def first_rect(lines, pin, layer):
    """Index of the first RECT on the layer in the pin's port."""
    inside, on_layer = False, False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and words[:1] == ["LAYER"]:
            on_layer = words[1] == layer
        elif inside and on_layer and words[:1] == ["RECT"]:
            return index
    raise SystemExit(f"pin {pin} has no RECT on {layer}")


def obstruction_layer(lines, layer):
    """Index of the obstruction's LAYER line for the layer."""
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words == ["LAYER", layer, ";"]:
            return index
    raise SystemExit(f"the obstruction has no {layer}")


def main(case, layer, source, target):
    if case not in CASES:
        raise SystemExit(f"unknown case {case}, one of {', '.join(CASES)}")
    lines = open(source).read().split("\n")
    if case == "strap_removed":
        rect = lines.pop(first_rect(lines, "VDD", layer))
    elif case == "strap_on_other_net":
        rect = lines.pop(first_rect(lines, "VSS", layer))
        lines.insert(first_rect(lines, "VDD", layer), rect)
    else:
        rect = lines[first_rect(lines, "VDD", layer)]
        lines.insert(obstruction_layer(lines, layer) + 1, rect)
    open(target, "w").write("\n".join(lines))
    print(f"{target}: {case}, {rect.strip()}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: supply_pin_faults.py CASE LAYER IN.lef OUT.lef")
    main(*sys.argv[1:])
