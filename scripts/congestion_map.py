#!/usr/bin/env python3
import struct
import sys
import zlib

# Usage: congestion_map.py GCELLS.txt OUT.png [SCALE]
# One panel a routing layer, side by side in rows of three, each gcell
# coloured by the share of its tracks taken by wires and blockages.

gcell_file, image_file = sys.argv[1], sys.argv[2]
scale = int(sys.argv[3]) if len(sys.argv) > 3 else 1

layers = {}
with open(gcell_file) as handle:
    header = handle.readline().split()
    if len(header) != 5 or header[0] != "grid":
        sys.exit(f"{gcell_file}:1: cannot read the grid line")
    columns, rows = int(header[1]), int(header[2])
    for number, line in enumerate(handle, 2):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{gcell_file}:{number}: cannot read '{line.rstrip()}'")
        layer = fields[0]
        x, y, capacity, usage = (int(field) for field in fields[1:])
        layers.setdefault(layer, {})[(x, y)] = (capacity, usage)
if not layers:
    sys.exit(f"{gcell_file}: no gcells")


# COLOUR RAMP
# Blue to green up to 70%, yellow to 90%, orange below 100%, brown at
# exactly 100% (mostly blockages), red beyond, and grey where a gcell has
# no track at all.
def colour(capacity, usage):
    if capacity == 0:
        return (255, 0, 0) if usage > 0 else (90, 90, 90)
    share = usage / capacity
    if share > 1.0:
        return (255, 0, 0)
    if share == 1.0:
        return (120, 70, 50)
    if share >= 0.9:
        return (255, 140, 0)
    if share >= 0.7:
        return (230, 220, 0)
    level = share / 0.7
    return (0, int(60 + 160 * level), int(200 - 150 * level))


# PANELS
gap = 8
names = sorted(layers, key=lambda name: int(name[1:]))
per_row = 3
panel_rows = (len(names) + per_row - 1) // per_row
width = per_row * columns * scale + (per_row + 1) * gap
height = panel_rows * rows * scale + (panel_rows + 1) * gap
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for index, name in enumerate(names):
    left = gap + (index % per_row) * (columns * scale + gap)
    top = gap + (index // per_row) * (rows * scale + gap)
    cells = layers[name]
    for x in range(columns):
        for y in range(rows):
            pixel = colour(*cells.get((x, y), (0, 0)))
            for dy in range(scale):
                row = pixels[top + (rows - 1 - y) * scale + dy]
                for dx in range(scale):
                    row[left + x * scale + dx] = pixel

# LAYER LABELS
# A small bar code under each panel's corner: one tick per metal level.
for index, name in enumerate(names):
    left = gap + (index % per_row) * (columns * scale + gap)
    top = gap + (index // per_row) * (rows * scale + gap)
    for tick in range(int(name[1:])):
        for dy in range(4):
            for dx in range(2):
                pixels[top + 2 + dy][left + 2 + tick * 4 + dx] = (255, 255, 255)


# PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(image_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
