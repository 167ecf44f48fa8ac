#!/usr/bin/env python3
import sys
from collections import defaultdict

# Usage: congestion_bins.py GCELLS.txt Y_LOW Y_HIGH BIN_UM [X_SKIP_LOW X_SKIP_HIGH]
# Usage of each layer in bins along x within a band of y, as mean/crowded
# (the tracks taken over those present, and the share of gcells at 90% or
# more), from the gcells that the stage figures write after global routing.

gcell_file = sys.argv[1]
low, high, step = (float(value) for value in sys.argv[2:5])
skip = [float(value) for value in sys.argv[5:7]] if len(sys.argv) > 6 else None

layers = defaultdict(dict)
with open(gcell_file) as handle:
    header = handle.readline().split()
    if len(header) != 5 or header[0] != "grid":
        sys.exit(f"{gcell_file}:1: cannot read the grid line")
    columns, rows = int(header[1]), int(header[2])
    width, height = float(header[3]), float(header[4])
    for number, line in enumerate(handle, 2):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{gcell_file}:{number}: cannot read '{line.rstrip()}'")
        layers[fields[0]][(int(fields[1]), int(fields[2]))] = (int(fields[3]), int(fields[4]))

bins = int(width // step) + 1
print("layer " + " ".join(f"{index * step:>7.0f}" for index in range(bins)))
for name in sorted(layers, key=lambda layer: int(layer[1:])):
    tracks, used, cells, crowded = (defaultdict(int) for _ in range(4))
    for (x, y), (capacity, usage) in layers[name].items():
        centre_x = (x + 0.5) * width / columns
        centre_y = (y + 0.5) * height / rows
        if not low <= centre_y < high or (skip and skip[0] <= centre_x < skip[1]):
            continue
        index = int(centre_x // step)
        tracks[index] += capacity
        used[index] += usage
        cells[index] += 1
        crowded[index] += capacity > 0 and usage >= 0.9 * capacity
    fields = []
    for index in range(bins):
        if tracks[index]:
            fields.append(f"{100 * used[index] / tracks[index]:3.0f}/{100 * crowded[index] / cells[index]:3.0f}")
        else:
            fields.append("      -")
    print(f"{name:<5} " + " ".join(fields))
