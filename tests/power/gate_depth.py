#!/usr/bin/env python3
"""Logic depth from registers and ports to each clock gate's enable in a synthesized netlist."""
import re
import sys
from functools import lru_cache

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rdata_out"}
SOURCES = ("DFF", "SDF", "ASYNC", "ICG", "fake", "tfu_lane")


def main():
    text = open(sys.argv[1]).read()
    driver = {}
    inputs = {}
    cell = {}
    for kind, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cell[name] = kind
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        inputs[name] = [net.strip() for pin, net in pins if pin not in OUTPUTS and pin != "CLK"]
        for pin, net in pins:
            if pin in OUTPUTS or pin.startswith("rdata") or pin.startswith("res_") or pin.startswith("dsc_credit"):
                driver[net.strip()] = name

    @lru_cache(maxsize=None)
    def depth(net):
        source = driver.get(net)
        if source is None or cell[source].startswith(SOURCES):
            return 0
        return 1 + max((depth(n) for n in inputs[source]), default=0)

    sys.setrecursionlimit(100000)
    for name, kind in sorted(cell.items()):
        if kind.startswith("ICG"):
            enable = re.search(r"\.ENA\(([^()]*)\)", re.search(re.escape(name) + r"\s*\((.*?)\);", text, re.S).group(1))
            print(f"{depth(enable.group(1).strip()):3d} {name}")


if __name__ == "__main__":
    main()
