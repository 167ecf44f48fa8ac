"""Faulty copy of a routed DEF for the spare access screen: the first
routed net gains M2 wires 9 nm apart over one spare cluster's row."""
import re
import sys

source, cluster, target = sys.argv[1:4]
lines = open(source).read().split("\n")
xs, ys = [], []
for line in lines:
    match = re.match(rf"\s*- spare_{cluster}_\w+ \S+ \+ FIXED \( (\d+) (\d+) \)", line)
    if match:
        xs.append(int(match[1]))
        ys.append(int(match[2]))
if not xs:
    sys.exit(f"no spare of cluster {cluster}")
x0, x1, y0 = min(xs) - 200, max(xs) + 1000, min(ys)
nets = lines.index(next(line for line in lines if line.startswith("NETS ")))
for index, line in enumerate(lines[nets:], nets):
    if "+ ROUTED" in line:
        wires = [f"      NEW M2 ( {x0} {y} ) ( {x1} * )" for y in range(y0, y0 + 271, 9)]
        lines[index + 1:index + 1] = wires
        break
else:
    sys.exit("no routed net")
open(target, "w").write("\n".join(lines))
