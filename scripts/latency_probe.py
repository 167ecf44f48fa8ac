#!/usr/bin/env python3
"""Latency probe: every footprint from 1 x 1 to 16 x 16, x0 even and odd, as a
single sample in an idle block, at each cache latency given.

The probe runs in a scratch copy of a commit (git archive). A revision's
patches (--patches, such as eco/eco1/*.patch) are applied first, then
scripts/latency_probe.patch, which adds a run 'latency_probe' beside the
bench's own runs, and for --columns 8 LANE_COLUMNS is set to 8 in the
package. --defines are passed to the testbench build (TFU_LOW_POWER for the
low-power revision). The bench itself is not changed by the probe.

Writes OUT/latency.tsv (one row a footprint and cache latency) and
OUT/summary.txt (worst a cache latency, and the worst by the pairs in a
one-row footprint's last step). Exits 1 if any run did not pass or printed no
worst figure.
"""
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LINE = re.compile(r"^PROBE latency (\d+) width (\d+) height (\d+) x0 (\d+) cycles (\d+)$")
WORST = re.compile(r"^PROBE latency (\d+) worst (\d+)$")


def run(cmd, **kw):
    result = subprocess.run(cmd, **kw)
    if result.returncode != 0:
        sys.exit(f"latency probe: {' '.join(cmd)} ended with {result.returncode}")


def simulate(binary, src, latency):
    log = os.path.join(src, f"latency_{latency}.log")
    with open(log, "w") as out:
        subprocess.run([binary, "+test=latency_probe", f"+latency={latency}", "+period_ns=0.943"],
                       stdout=out, stderr=subprocess.STDOUT, cwd=src)
    return latency, log


def last_step_pairs(width, x0):
    pairs = ((x0 + width - 1) >> 1) - (x0 >> 1) + 1
    return pairs - 4 * ((pairs - 1) // 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--columns", type=int, choices=(4, 8), default=4)
    parser.add_argument("--latencies", default="0-6,25,40", help="list and ranges, such as 0-6,25")
    parser.add_argument("--patches", nargs="*", default=[], help="a revision's patches, in order")
    parser.add_argument("--defines", default="", help="Verilog defines of the testbench build")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    latencies = []
    for item in args.latencies.split(","):
        low, _, high = item.partition("-")
        latencies += list(range(int(low), int(high or low) + 1))

    src = os.path.join(os.path.abspath(args.out), "src")
    if os.path.exists(src):
        run(["rm", "-rf", src])
    os.makedirs(src)
    archive = subprocess.run(["git", "-C", ROOT, "archive", args.commit], stdout=subprocess.PIPE, check=True)
    run(["tar", "-x", "-C", src], input=archive.stdout)
    for name in args.patches + [os.path.join("scripts", "latency_probe.patch")]:
        run(["patch", "-s", "-p1", "-d", src, "-i", os.path.join(ROOT, name)])
    bench = os.path.join(src, "tb", "tfu_tb.sv")
    text = open(bench).read()
    runs = 'test_name inside {"workload", "latency",'
    if text.count(runs) != 1:
        sys.exit("latency probe: the bench's list of runs not found")
    open(bench, "w").write(text.replace(runs, 'test_name inside {"workload", "latency", "latency_probe",'))
    package = os.path.join(src, "rtl", "tfu_pkg.sv")
    text = open(package).read()
    setting = "localparam int LANE_COLUMNS = 4;"
    if setting not in text:
        sys.exit("latency probe: LANE_COLUMNS setting not found in the package")
    open(package, "w").write(text.replace(setting, f"localparam int LANE_COLUMNS = {args.columns};"))
    run(["make", "--no-print-directory", "-C", src, "sim-build", "SIM_BUILD=build/tb", "SIM_THREADS=4",
         f"SIM_DEFINES={args.defines}"],
        stdout=subprocess.DEVNULL)
    binary = os.path.join(src, "build", "tb", "obj", "Vtfu_tb")

    rows = []
    worst = {}
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for latency, log in pool.map(lambda l: simulate(binary, src, l), latencies):
            passed = False
            for line in open(log):
                line = line.strip()
                match = LINE.match(line)
                if match:
                    rows.append(tuple(int(value) for value in match.groups()))
                match = WORST.match(line)
                if match:
                    worst[latency] = int(match.group(2))
                if line == "BENCH PASS":
                    passed = True
            if not passed or latency not in worst:
                failed.append(f"cache latency {latency}: see {log}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "latency.tsv"), "w") as out:
        out.write("columns\tcache_latency\twidth\theight\tx0\tcycles\n")
        for row in sorted(rows):
            out.write("\t".join(str(value) for value in (args.columns,) + row) + "\n")
    one_row = collections.defaultdict(int)
    by_latency = collections.defaultdict(int)
    for latency, width, height, x0, cycles in rows:
        by_latency[latency] = max(by_latency[latency], cycles)
        if height == 1:
            key = (latency, last_step_pairs(width, x0))
            one_row[key] = max(one_row[key], cycles)
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write(f"columns {args.columns}, commit {args.commit}, patches {' '.join(args.patches) or 'none'},"
                  f" defines {args.defines or 'none'}, {len(rows)} samples\n")
        for latency in latencies:
            out.write(f"cache latency {latency}: worst {by_latency.get(latency, 'none')} cycles"
                      f" (bench figure {worst.get(latency, 'none')})")
            out.write(", one-row footprints by pairs in the last step: "
                      + ", ".join(f"{pairs}: {one_row[(latency, pairs)]}" for pairs in range(1, 5)
                                  if (latency, pairs) in one_row) + "\n")
        for line in failed:
            out.write(f"FAILED {line}\n")
    sys.stdout.write(open(os.path.join(args.out, "summary.txt")).read())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
