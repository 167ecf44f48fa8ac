"""Spare table of a layout: count and area by kind, and the largest distance
from a standard cell to the nearest spare of each kind.

Distances run between cell centres, straight line, in microns. Fillers,
decaps, taps and the spares themselves are not counted as cells.
"""
import argparse
import csv
import math
import re
import sys

SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram|fakeregfile|tfu_lane)")


def fail(message):
    print(f"spare table: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def cell_centres(def_path, sizes):
    centres = []
    units = None
    inside = False
    place = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = place.match(line)
                if not match:
                    continue
                name, master, x, y = match[1], match[2], int(match[3]), int(match[4])
                if name.startswith("spare_") or SKIP.match(master):
                    continue
                if master not in sizes:
                    fail(f"no size for {master}")
                width, height = sizes[master]
                centres.append((x / units + width / 2, y / units + height / 2))
    if units is None or not centres:
        fail(f"no placed cells in {def_path}")
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("places")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    kinds = {}
    with open(args.places) as places:
        for row in csv.DictReader(places):
            master = row["master"]
            if master not in sizes:
                fail(f"no size for {master}")
            width, height = sizes[master]
            kinds.setdefault(master, []).append((float(row["x_um"]) + width / 2, float(row["y_um"]) + height / 2))
    if not kinds:
        fail("the places file lists no spare")
    clusters = set()
    with open(args.places) as places:
        for row in csv.DictReader(places):
            clusters.add(row["cluster"])
    centres = cell_centres(args.def_file, sizes)

    print(f"{args.level}: {len(clusters)} clusters, {sum(len(v) for v in kinds.values())} spare cells, "
          f"{len(centres)} standard cells measured")
    print()
    print(f"{'kind':24s} {'count':>6s} {'area um2':>9s} {'farthest cell um':>17s}")
    total_count = 0
    total_area = 0.0
    for master in sorted(kinds):
        spots = kinds[master]
        width, height = sizes[master]
        area = width * height * len(spots)
        farthest = 0.0
        for cx, cy in centres:
            nearest = min((cx - sx) ** 2 + (cy - sy) ** 2 for sx, sy in spots)
            farthest = max(farthest, nearest)
        print(f"{master:24s} {len(spots):6d} {area:9.2f} {math.sqrt(farthest):17.1f}")
        total_count += len(spots)
        total_area += area
    print(f"{'all':24s} {total_count:6d} {total_area:9.2f}")


if __name__ == "__main__":
    main()
