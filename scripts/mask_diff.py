#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# Masks that a metal-only change may touch. V0 and everything under it are
# the base layers, V4 and everything above it stay as the base's.
METAL_MASKS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4"]
UPPER_MASKS = ["V4"] + [f"{kind}{level}" for level in range(5, 10) for kind in ("M", "V")]
MARKERS = {"BOUNDARY", "TEXT", "SRAMDRC", "DIEAREA", "DIE", "COMP"}
OUTLINE_LAYER = (10000, 0)
PURPOSES = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 5: "drawing", 251: "pin"}


def default_layer_files():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    return [os.path.join(kit, "asap7.lyp"), os.path.join(kit, "asap7.lyt")]


def read_layer_names(paths):
    """Mask name of every layer/datatype that the kit's files name."""
    names = {}
    for path in paths:
        text = open(path).read()
        if path.endswith(".lyp"):
            for entry in ElementTree.fromstring(text).iter("properties"):
                source = entry.findtext("source") or ""
                label = entry.findtext("name") or ""
                match = re.match(r"\s*(\d+)/(\d+)", source)
                words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).split()
                if match and words:
                    names.setdefault((int(match[1]), int(match[2])), words[0])
        else:
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
                names.setdefault((int(layer), int(datatype)), name.split(".")[0])
    names[OUTLINE_LAYER] = "outline"
    return names


def mask_class(mask):
    if mask is None:
        return "unknown"
    if mask == "outline":
        return "outline"
    if mask.upper() in METAL_MASKS:
        return "metal"
    if mask.upper() in UPPER_MASKS:
        return "upper"
    if mask.upper() in MARKERS:
        return "marker"
    return "base"


def load(path, outline_patterns):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise SystemExit(f"mask_diff: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"mask_diff: {path} has {len(tops)} top cells, expected one")
    top = tops[0]

    # Hardened blocks compared on their own are emptied, and each keeps its
    # outline on a layer of no mask, so that a block moved or swapped for
    # another still shows.
    outline = layout.layer(*OUTLINE_LAYER)
    for pattern in outline_patterns:
        matches = [cell for cell in layout.each_cell()
                   if fnmatch.fnmatch(cell.name, pattern) and cell.cell_index() != top.cell_index()]
        if not matches:
            raise SystemExit(f"mask_diff: no cell of {path} matches {pattern}")
        for cell in matches:
            box = cell.bbox()
            cell.clear()
            cell.shapes(outline).insert(box)
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def changed_area(base, changed):
    """Region of the top outside which the flattened layouts are equal, and the cells that differ."""
    (base_layout, base_top, _), (changed_layout, changed_top, _) = base, changed
    diff = db.LayoutDiff()
    own = {}
    current = {}

    # Differences of each cell, in the cell's own coordinates
    def note(box):
        own.setdefault(current["name"], []).append(box)

    # The tops are compared whatever their names
    def begin_cell(cell_a, cell_b):
        current["name"] = "" if cell_a.cell_index() == base_top.cell_index() else cell_a.name

    diff.on_begin_cell = begin_cell
    for kind in ("box", "polygon", "path", "edge", "text"):
        setattr(diff, f"on_{kind}_in_a_only", lambda item, *rest: note(item.bbox()))
        setattr(diff, f"on_{kind}_in_b_only", lambda item, *rest: note(item.bbox()))
    diff.on_instance_in_a_only = lambda item, *rest: note(item.bbox(base_layout))
    diff.on_instance_in_b_only = lambda item, *rest: note(item.bbox(changed_layout))

    # A layer found in one file only takes the whole die
    whole = base_top.bbox() + changed_top.bbox()
    diff.on_layer_in_a_only = lambda *rest: own.setdefault("", []).append(whole)
    diff.on_layer_in_b_only = lambda *rest: own.setdefault("", []).append(whole)
    diff.compare(base_top, changed_top, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)

    # Each cell's differences go up to the top through every placement of
    # the cell, children first.
    area = db.Region()
    for layout, top in ((base_layout, base_top), (changed_layout, changed_top)):
        def name(index):
            return "" if index == top.cell_index() else layout.cell(index).name

        regions = {cell: db.Region([box.enlarged(1, 1) for box in boxes]) for cell, boxes in own.items()}
        for index in layout.each_cell_bottom_up():
            region = regions.get(name(index))
            if region is None or region.is_empty() or index == top.cell_index():
                continue
            region.merge()
            for parent in layout.cell(index).each_parent_inst():
                target = regions.setdefault(name(parent.parent_cell_index()), db.Region())
                for trans in parent.child_inst().cell_inst.each_cplx_trans():
                    target.insert(region.transformed(trans))
        area += regions.get("", db.Region())
    area.merge()
    return area, sorted(cell for cell in own if cell)


def xor_layer(base, changed, key, area):
    """Shapes, area and extent of the XOR of one layer within the changed area."""
    regions = []
    for layout, top, layers in (base, changed):
        if key in layers:
            shapes = db.RecursiveShapeIterator(layout, top, layers[key], area, False)
            regions.append(db.Region(shapes))
        else:
            regions.append(db.Region())
    result = regions[0] ^ regions[1]
    result.merge()
    return result.count(), result.area(), result.bbox()


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer comparison of two GDS files")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("-o", "--output", help="mask list to write")
    parser.add_argument("--outline-only", action="append", default=[], metavar="PATTERN",
                        help="compare only the outlines of the cells whose names match")
    parser.add_argument("--layers", nargs="+", default=default_layer_files(),
                        help="layer names from KLayout layer properties (.lyp) or a technology (.lyt)")
    args = parser.parse_args()

    start = time.time()
    names = read_layer_names(args.layers)
    base_layout, base_top = load(args.base, args.outline_only)
    changed_layout, changed_top = load(args.changed, args.outline_only)
    if abs(base_layout.dbu - changed_layout.dbu) > 1e-12:
        raise SystemExit(f"mask_diff: database units differ ({base_layout.dbu} and {changed_layout.dbu})")
    base = (base_layout, base_top, layer_keys(base_layout))
    changed = (changed_layout, changed_top, layer_keys(changed_layout))
    read_seconds = time.time() - start

    # CHANGED AREA
    # Cells are compared by name and content, and the tops item by item. The
    # flattened layers can differ only where an item differs, so the XOR runs
    # there alone.
    area, cells = changed_area(base, changed)
    dbu = base_layout.dbu
    area_um2 = area.area() * dbu * dbu

    # COMPARISON
    rows = []
    if not area.is_empty():
        for key in sorted(set(base[2]) | set(changed[2])):
            shapes, xor_area, box = xor_layer(base, changed, key, area)
            if shapes:
                mask = names.get(key)
                rows.append((key, mask, mask_class(mask), shapes, xor_area * dbu * dbu, box))
    compare_seconds = time.time() - start - read_seconds

    # REPORT
    failing = [row for row in rows if row[2] != "metal"]
    masks = []
    for row in rows:
        if row[2] in ("metal", "upper", "base") and row[1] not in masks:
            masks.append(row[1])
    lines = [f"base     {args.base}", f"changed  {args.changed}"]
    if args.outline_only:
        lines.append(f"outlines only  {' '.join(args.outline_only)}")
    lines.append(f"compared area  {area_um2:.1f} um2 in {area.count()} boxes, "
                 f"{len(cells)} cells changed below the top: {' '.join(cells[:8]) or '-'}")
    lines.append("")
    lines.append(f"{'layer':<9}{'purpose':<10}{'mask':<10}{'class':<9}{'shapes':>7}{'area um2':>11}  extent um")
    for key, mask, kind, shapes, xor_area, box in rows:
        extent = f"{box.left * dbu:.2f},{box.bottom * dbu:.2f} {box.right * dbu:.2f},{box.top * dbu:.2f}"
        lines.append(f"{f'{key[0]}/{key[1]}':<9}{PURPOSES.get(key[1], '-'):<10}{mask or '-':<10}{kind:<9}"
                     f"{shapes:>7}{xor_area:>11.3f}  {extent}")
    if not rows:
        lines.append("no layer differs")
    lines.append("")
    lines.append(f"masks changed: {' '.join(masks) if masks else 'none'}")
    if failing:
        outside = sorted({row[1] or f"{row[0][0]}/{row[0][1]}" for row in failing})
        lines.append(f"FAIL: changes outside {METAL_MASKS[0]} to {METAL_MASKS[-1]}: {' '.join(outside)}")
    else:
        lines.append(f"PASS: changes on {METAL_MASKS[0]} to {METAL_MASKS[-1]} only")
    lines.append(f"read {read_seconds:.1f} s, compared {compare_seconds:.1f} s")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as stream:
            stream.write(text)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
