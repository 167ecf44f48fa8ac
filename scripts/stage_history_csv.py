#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stage_history  # noqa: E402

# RUNS
# run, level, commit, design folder (none where the run cannot be rebuilt), last stage
RUNS = [
    ("lane-p1", "lane", "a0810a1", "tfu_lane", "placement"),
    ("top-p1", "top", "4bb0b81", None, "placement"),
    ("lane-r1", "lane", "525a0a1", "tfu_lane", "eco"),
    ("lane-r2", "lane", "d9bc541", "tfu_lane", "eco"),
    ("lane-r3", "lane", "839c1d4", "tfu_lane", "eco"),
    ("lane-r4", "lane", "839c1d4", "tfu_lane", "eco"),
    ("lane-r5", "lane", "e38d7d3", "tfu_lane", "eco"),
    ("top-r1", "top", "c660225", "ordesa_tfu", "eco"),
    ("top-r2", "top", "300f9a8", "ordesa_tfu", "eco"),
    ("lane-r6", "lane", "d69fce7", "tfu_lane", "eco"),
    ("top-r3", "top", "d69fce7", "ordesa_tfu", "eco"),
    ("clean clone", "lane", "570837f", "tfu_lane", "eco"),
    ("clean clone", "top", "570837f", "ordesa_tfu", "eco"),
    ("top-r4", "top", "30cbafd", "ordesa_tfu", "eco"),
    ("eco1-t1", "lane ECO 1", "5f8f31d", None, "eco"),
    ("eco1-r1", "lane ECO 1", "30cbafd", "tfu_lane_eco1", "eco"),
    ("eco2-r1", "top ECO 2", "abadbe5", "ordesa_tfu_eco2", "eco"),
    ("release-1.0", "lane", "abadbe5", "tfu_lane", "eco"),
    ("release-1.0", "top", "abadbe5", "ordesa_tfu", "eco"),
    ("release-1.0", "lane ECO 1", "abadbe5", "tfu_lane_eco1", "eco"),
    ("release-1.0", "top ECO 2", "abadbe5", "ordesa_tfu_eco2", "eco"),
]

NOT_REBUILT = {
    "top-p1": "not rebuilt: 4bb0b81 has no top placement script and no lane abstract script, its lane RTL has no "
              "rounding module so lane synthesis stops, and the 1,700-flop scan copy was never committed",
    "eco1-t1": "not rebuilt: 5f8f31d holds no ECO 1 patch (the draft was not committed), so the ECO stage's "
               "patch check stops with the base differing at 0 register inputs and the patched database at 32",
}

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
COLUMNS = ["run", "level", "commit", "stage", "setup_wns_ps", "setup_tns_ns", "hold_wns_ps", "cells",
           "cell_area_um2", "overflow_total"] + [f"overflow_{layer}" for layer in LAYERS] + \
          ["drc_violations", "figures_from", "log_setup_wns_ps", "log_hold_wns_ps", "log_overflow_total", "log_source"]

# Saved database of each stage, where the stage figures step can read it
DATABASES = {
    "tfu_lane": {"placement": "4_place", "clock_tree": "5_cts", "global_route": "6_groute",
                 "detailed_route": "6_route", "eco": "6_final"},
    "ordesa_tfu": {"placement": "4_place", "clock_tree": "5_cts", "global_route": "5_1_grt",
                   "detailed_route": "5_2_route", "eco": "6_final"},
    "tfu_lane_eco1": {"eco": "6_final"},
    "ordesa_tfu_eco2": {"eco": "6_final"},
}


def database_figures(build, design, stage):
    # Figures of the stage figures step, read from the saved database. A
    # figures file older than its database is refused.
    name = DATABASES[design].get(stage)
    path = build / f"{name}.figures" if name else None
    if path is None or not path.is_file():
        return None
    if path.stat().st_mtime < (build / f"{name}.odb").stat().st_mtime:
        raise stage_history.ReadError(f"{path}: older than {name}.odb")
    text = stage_history.Text(path)
    figures = {}
    for number, line in enumerate(text.lines, 1):
        key, _, value = line.partition(" ")
        if key in ("overflow", "usage"):
            key, _, value = line.partition(" ")[2].partition(" ")
            key = f"overflow {key}" if line.startswith("overflow") else None
        if key:
            figures[key] = value
    # The ECO revisions' databases keep the design name of their base.
    for key, expected in (("design", design.split("_eco")[0]), ("stage", stage)):
        if figures.get(key) != expected:
            text.fail(1, f"{key} is {figures.get(key)}, expected {expected}")
    needed = ["setup_wns_ps", "setup_tns_ns", "hold_wns_ps", "cells", "cell_area_um2"]
    if stage == "global_route":
        needed.append("overflow total")
    if stage in ("detailed_route", "eco"):
        needed.append("drc_violations")
    for key in needed:
        if key not in figures:
            text.fail(len(text.lines), f"no {key}")
    return figures


def stage_rows(run, level, commit, design, through, builds, reports):
    build = builds / f"{commit}_build" / design
    out = reports / commit
    out.mkdir(parents=True, exist_ok=True)
    reached = stage_history.stages_reached(build, design)
    if through not in reached:
        raise stage_history.ReadError(f"{build}: the run reached {through}, the rebuild only {reached}")
    rows = []
    for stage in reached[: reached.index(through) + 1]:
        # The ECO revisions' runs are their ECO stage alone; the stages
        # before it belong to the base run.
        if design.endswith(("_eco1", "_eco2")) and stage != "eco":
            continue
        lines, source = stage_history.read_stage(build, design, stage, stage_history.DESIGNS[design][2])
        stage_history.write_report(out / f"{design}.{stage}.txt", design, stage, source, lines)
        row = {"run": run, "level": level, "commit": commit, "stage": stage, "log_source": source}
        row["log_setup_wns_ps"] = lines["setup_wns_ps"].split(" ", 1)[1]
        row["log_hold_wns_ps"] = lines["hold_wns_ps"].split(" ", 1)[1]
        row["log_overflow_total"] = lines.get("overflow total", "")

        # The saved database's figures come first; the logs stand in where
        # the stage saved none (the lane's global route before the stage
        # figures step).
        figures = database_figures(build, design, stage)
        if figures:
            row["figures_from"] = f"{DATABASES[design][stage]}.odb"
            pick = {key: figures[key].split(" ", 1)[1] if key.endswith(("_ps", "_ns")) else figures[key]
                    for key in figures}
        else:
            row["figures_from"] = "logs and reports"
            pick = {key: lines[key].split(" ", 1)[1] if key.endswith(("_ps", "_ns")) else lines[key]
                    for key in lines}
        for key in ("setup_wns_ps", "setup_tns_ns", "hold_wns_ps", "cells", "cell_area_um2", "drc_violations"):
            if key in pick:
                row[key] = pick[key]
        if stage == "global_route":
            row["overflow_total"] = pick["overflow total"]
            for layer in LAYERS:
                row[f"overflow_{layer}"] = pick.get(f"overflow {layer}", "n/a no such routing layer")
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("builds", help="folder holding <commit>_build of every rebuild")
    parser.add_argument("csv", help="table to write, runs/stage-history.csv")
    parser.add_argument("--reports", help="folder for the stage reports (default: <builds>/stage_history)")
    args = parser.parse_args()

    builds = Path(args.builds)
    reports = Path(args.reports) if args.reports else builds / "stage_history"
    rows = []
    try:
        for run, level, commit, design, through in RUNS:
            if design is None:
                rows.append({"run": run, "level": level, "commit": commit, "stage": through,
                             "figures_from": NOT_REBUILT[run]})
                continue
            rows.extend(stage_rows(run, level, commit, design, through, builds, reports))
    except stage_history.ReadError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    with open(args.csv, "w", newline="") as stream:
        stream.write("# generated by scripts/stage_history_csv.py from the rebuilds' stage figures, logs, reports and DEFs\n")
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, restval="", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows)} rows written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
