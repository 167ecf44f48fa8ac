#!/usr/bin/env python3
import csv
import re
import struct
import sys
import zlib

# Usage: spare_map.py DEF SPARES.csv OUT.png [PIXELS_PER_UM]
# The die with its macros and blocks in grey, standard cells in dark grey,
# grid spare clusters in blue, anchored ones in red, and clusters with a
# spare flip-flop ringed in yellow.

def_file, places_file, image_file = sys.argv[1:4]
scale = float(sys.argv[4]) if len(sys.argv) > 4 else 4.0

units = None
die = None
blocks = []
cells = []
place = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("UNITS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = place.match(line)
            if not match:
                continue
            name, master, x, y = match[1], match[2], int(match[3]), int(match[4])
            if re.match(r"(fakeram|fakeregfile|tfu_lane)", master):
                blocks.append((master, x, y, match[5]))
            elif not name.startswith("spare_") and not re.match(r"(FILLER|DECAP|TAPCELL)", master):
                cells.append((x, y))
if units is None or die is None:
    sys.exit(f"{def_file}: no UNITS or DIEAREA line")

# Outlines of the macros and the lane, from their LEFs
sizes = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_64x64": (8.36, 28.0),
         "fakeregfile_128x64": (8.36, 33.6), "tfu_lane": (164.16, 82.08)}

width = int(die[0] / units * scale) + 1
height = int(die[1] / units * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour


for master, x, y, orient in blocks:
    if master not in sizes:
        sys.exit(f"no size for {master}")
    block_width, block_height = sizes[master]
    fill(x / units, y / units, x / units + block_width, y / units + block_height, (200, 200, 200))
for x, y in cells:
    fill(x / units, y / units, x / units + 0.2, y / units + 0.27, (120, 120, 120))

clusters = {}
with open(places_file) as places:
    for row in csv.DictReader(places):
        entry = clusters.setdefault(row["cluster"], {"kind": row["kind"], "x": [], "y": [], "flop": False})
        entry["x"].append(float(row["x_um"]))
        entry["y"].append(float(row["y_um"]))
        entry["flop"] |= row["master"].startswith("SDF")
if not clusters:
    sys.exit(f"{places_file}: no spare")
for entry in clusters.values():
    x0, x1 = min(entry["x"]), max(entry["x"]) + 0.5
    y0 = min(entry["y"])
    if entry["flop"]:
        fill(x0 - 1.5, y0 - 1.5, x1 + 1.5, y0 + 1.8, (230, 190, 0))
    fill(x0 - 0.8, y0 - 0.8, x1 + 0.8, y0 + 1.1, (200, 30, 30) if entry["kind"] == "anchor" else (30, 60, 220))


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
