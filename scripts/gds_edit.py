#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


parser = argparse.ArgumentParser(description="Copy of a GDS file with one shape added or one instance moved")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--add", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                    help="box in um on LAYER/DATATYPE of the top cell")
parser.add_argument("--move", nargs=3, metavar=("PATTERN", "DX", "DY"),
                    help="move the top cell's first instance of a cell whose name contains PATTERN, in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
dbu = layout.dbu

if args.add:
    layer, datatype = (int(number) for number in args.add[0].split("/"))
    x1, y1, x2, y2 = (round(float(value) / dbu) for value in args.add[1:])
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(x1, y1, x2, y2))
    print(f"added a box on {layer}/{datatype} at {args.add[1]},{args.add[2]} {args.add[3]},{args.add[4]} um")

if args.move:
    pattern, dx, dy = args.move[0], float(args.move[1]), float(args.move[2])
    instance = next((item for item in top.each_inst() if pattern in item.cell.name), None)
    if instance is None:
        sys.exit(f"gds_edit: no instance of a cell named like {pattern} in {top.name}")
    before = instance.trans
    instance.transform(db.Trans(round(dx / dbu), round(dy / dbu)))
    print(f"moved {instance.cell.name} from {before} by {dx},{dy} um")

layout.write(args.target)
