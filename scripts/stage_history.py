#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import layout_log  # noqa: E402

STAGES = ["placement", "clock_tree", "global_route", "detailed_route", "eco"]

# STAGE FILES
# log, summary report, timing reports (prefix), database written by the stage
LANE_FILES = {
    "placement": ("4_place.log", "4_place_summary.rpt", "4_place", "4_place.def"),
    "clock_tree": ("5_cts.log", "5_cts_summary.rpt", "5_cts", "5_cts.def"),
    "global_route": ("6_route.log", "6_grepair_summary.rpt", None, "6_route.def"),
    "detailed_route": ("6_route.log", "6_route_summary.rpt", "6_route", "6_route.def"),
    "eco": ("6_eco.log", "6_final_summary.rpt", "6_final", "6_final.def"),
}
TOP_FILES = {
    "placement": ("4_place.log", "4_place_summary.rpt", "4_place", "4_place.def"),
    "clock_tree": ("5_cts.log", "5_cts_summary.rpt", "5_cts", "5_cts.def"),
    "global_route": ("5_route.log", "5_1_grt_summary.rpt", "5_1_grt", "5_1_grt.def"),
    "detailed_route": ("5_route.log", "5_2_route_summary.rpt", "5_2_route", "5_2_route.def"),
    "eco": ("6_eco.log", "6_final_summary.rpt", "6_final", "6_final.def"),
}
ECO_FILES = {"eco": ("6_eco.log", "6_final_summary.rpt", None, "6_final.def")}

DESIGNS = {
    "tfu_lane": ("lane", LANE_FILES, ["M2", "M3", "M4", "M5", "M6"]),
    "ordesa_tfu": ("top", TOP_FILES, ["M2", "M3", "M4", "M5", "M6", "M7"]),
    "tfu_lane_eco1": ("lane_eco", ECO_FILES, ["M2", "M3", "M4", "M5", "M6"]),
    "ordesa_tfu_eco2": ("top_eco", ECO_FILES, ["M2", "M3", "M4", "M5", "M6", "M7"]),
}

NON_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"


class ReadError(Exception):
    pass


class Text:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise ReadError(f"{self.path}: missing")
        self.lines = self.path.read_text(errors="replace").splitlines()

    def fail(self, number, message):
        raise ReadError(f"{self.path}:{number}: {message}")

    def find(self, pattern, first=0, last=None):
        found = []
        regex = pattern if isinstance(pattern, re.Pattern) else re.compile(pattern)
        stop = len(self.lines) if last is None else last
        for index in range(first, stop):
            match = regex.search(self.lines[index])
            if match:
                found.append((index, match))
        return found

    def one(self, pattern, what, first=0, last=None):
        found = self.find(pattern, first, last)
        if not found:
            self.fail(len(self.lines), f"no {what}")
        return found[-1]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed(value):
    return f"{value:+.1f}"


# LOG CHECKS
# Every report that the tool wrote through a redirect is logged with its
# sha256. A report that no longer matches its log line is refused.
def written(log, name, first=0, last=None):
    return [(index, match) for index, match in log.find(layout_log.WROTE, first, last)
            if match.group(1).endswith("/" + name)]


def check_written(log, build, name, first=0, last=None):
    found = written(log, name, first, last)
    if not found:
        return None
    index, match = found[-1]
    path = build / "reports" / name if name.endswith(".rpt") else build / name
    if not path.is_file():
        raise ReadError(f"{path}: missing, written at {log.path}:{index + 1}")
    if not matches_prefix(path, match.group(2)):
        raise ReadError(f"{path}: differs from what {log.path}:{index + 1} wrote")
    return index


def check_all_written(log, build):
    # Every file the stage wrote into the design's folder must still be the
    # one it wrote last under that name.
    last = {}
    for index, match in log.find(layout_log.WROTE):
        inside = re.search(r"(?:^|/)build/" + re.escape(build.name) + r"/(.+)$", match.group(1))
        if inside:
            last[inside.group(1)] = (index, match.group(2))
    for relative, (index, digest) in last.items():
        path = build / relative
        if not path.is_file():
            raise ReadError(f"{path}: missing, written at {log.path}:{index + 1}")
        if not matches_prefix(path, digest):
            raise ReadError(f"{path}: differs from what {log.path}:{index + 1} wrote")


def matches_prefix(path, digest):
    # A report appended to after its redirect (the top's hold report takes
    # the slow corner's paths behind the fast ones) is logged for its first
    # part only.
    running = hashlib.sha256()
    if running.hexdigest() == digest:
        return True
    with open(path, "rb") as stream:
        for line in stream:
            running.update(line)
            if running.hexdigest() == digest:
                return True
    return False


# CELLS
# Cells and their area are counted from the stage's DEF with the sizes of the
# kit's LEF, leaving out macros, taps, fillers and decaps.
def lef_sizes(log, build):
    sizes = {}
    blocks = set()
    for index, match in log.find(layout_log.READ):
        if not match.group(1).endswith(".lef"):
            continue
        path = Path(match.group(1))
        if not path.is_absolute() and path.parts[0] == "build":
            path = build.parent.joinpath(*path.parts[1:])
        if not path.is_file():
            log.fail(index + 1, f"LEF {path} is gone")
        master = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
            elif master and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
    if not sizes:
        log.fail(len(log.lines), "no LEF read")
    return sizes, blocks


def count_cells(def_path, sizes, blocks):
    masters = {}
    inside = False
    with open(def_path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise ReadError(f"{def_path}:{number}: component line without a master")
                masters[words[2]] = masters.get(words[2], 0) + 1
    if not masters:
        raise ReadError(f"{def_path}: no COMPONENTS")
    count = 0
    area = 0.0
    for master, instances in masters.items():
        if master in blocks or NON_LOGIC.match(master):
            continue
        if master not in sizes:
            raise ReadError(f"{def_path}: master {master} is in no LEF that the stage read")
        count += instances
        area += instances * sizes[master]
    return count, area


# SUMMARY REPORTS
# Three formats: per-corner lines ("slow setup worst slack 25.3 ps"), the
# single-corner placement summary ("worst slack max 6.8", "setup wns 8.1 ps"),
# and the top's per-corner group tables with the path reports beside them.
def corner_slacks(summary):
    slacks = {}
    for index, line in enumerate(summary.lines):
        if not re.match(r"^(slow|typical|fast)\s", line):
            continue
        match = re.match(r"^(slow|typical|fast)\s+(setup|hold)\s+worst slack\s+" + NUMBER + r" ps$", line)
        if not match:
            summary.fail(index + 1, "corner line not understood")
        slacks[(match.group(1), match.group(2))] = float(match.group(3))
    return slacks


def path_slacks(report, only=None):
    # Each path names its corner when more than one is loaded.
    result = {}
    corner = only
    for number, line in enumerate(report.lines, 1):
        if line.startswith("Startpoint:"):
            corner = only
        match = re.match(r"^Corner: (\S+)$", line)
        if match:
            corner = match.group(1)
        match = re.match(r"^\s*" + NUMBER + r"\s+slack \((MET|VIOLATED)\)$", line)
        if match:
            if corner is None:
                report.fail(number, "slack of a path without a corner")
            value = float(match.group(1))
            result[corner] = min(value, result.get(corner, value))
        elif "slack (" in line:
            report.fail(number, "slack line not understood")
    return result


def tns_ns(summary, pattern, what):
    index, match = summary.one(pattern, what)
    return index, float(match.group(1)) / 1000.0


def loaded_corners(log):
    corners = set()
    for index, match in log.find(layout_log.READ):
        corner = re.search(r"_(SS|TT|FF)_\S*\.lib", match.group(1))
        if corner:
            corners.add({"SS": "slow", "TT": "typical", "FF": "fast"}[corner.group(1)])
    if not corners:
        log.fail(len(log.lines), "no Liberty read, so the corners are unknown")
    return corners


def timing(kind, stage, build, log, files):
    summary = Text(build / "reports" / files[1])
    figures = {}
    slacks = corner_slacks(summary)
    if slacks and kind == "top_eco":
        # The per-corner lines take the first path group's slack, which at
        # the top is cfg_clk's, and this stage writes no path reports.
        reason = "n/a the stage's summary gives the first path group (cfg_clk) alone and no path report"
        figures["setup"] = reason
        figures["hold"] = reason
        figures["tns"] = tns_ns(summary, r"^tns max " + NUMBER + r"$", "tns max line")[1]
        return figures, f"{files[1]} tns only"
    if slacks:
        for key in [("slow", "setup"), ("fast", "hold")]:
            if key not in slacks:
                summary.fail(len(summary.lines), f"no {key[0]} {key[1]} line")
        figures["setup"] = signed(slacks[("slow", "setup")])
        figures["hold"] = signed(slacks[("fast", "hold")])
        figures["tns"] = tns_ns(summary, r"^tns max " + NUMBER + r"$", "tns max line")[1]
        return figures, f"{files[1]} per-corner lines"

    placement = summary.find(r"^worst slack max " + NUMBER + r"$")
    wns = summary.find(r"^setup wns " + NUMBER + r" ps$")
    if stage == "placement" and (placement or wns):
        corners = loaded_corners(log)
        if corners != {"slow"}:
            log.fail(len(log.lines), f"placement read corners {sorted(corners)}, expected slow alone")
        figures["hold"] = "n/a placement is timed at the slow corner only, with ideal clocks"
        if placement:
            figures["setup"] = signed(float(placement[-1][1].group(1)))
            figures["tns"] = tns_ns(summary, r"^tns max " + NUMBER + r"$", "tns max line")[1]
            return figures, f"{files[1]}, slow corner alone"

        # "setup wns" stops at zero, so a positive worst slack is read from
        # the worst path of the setup report.
        index, value = wns[-1][0], float(wns[-1][1].group(1))
        setup = check_report(build, log, files[2] + "_setup.rpt")
        worst = path_slacks(setup, "slow").get("slow")
        if worst is None:
            setup.fail(len(setup.lines), "no path")
        if (value < 0 and abs(worst - value) > 0.05) or (value == 0 and worst < -0.05):
            summary.fail(index + 1, f"setup wns {value} against a worst path of {worst} in {setup.path.name}")
        figures["setup"] = signed(worst)
        figures["tns"] = tns_ns(summary, r"^setup tns " + NUMBER + r" ps$", "setup tns line")[1]
        return figures, f"{files[2]}_setup.rpt worst path and {files[1]}, slow corner alone"

    if summary.find(r"^CORNER (slow|fast)$") and files[2]:
        setup = check_report(build, log, files[2] + "_setup.rpt")
        hold = check_report(build, log, files[2] + "_hold.rpt")
        setup_slacks = path_slacks(setup)
        hold_slacks = path_slacks(hold)
        if "slow" not in setup_slacks:
            setup.fail(len(setup.lines), "no slow-corner path")
        if "fast" not in hold_slacks:
            hold.fail(len(hold.lines), "no fast-corner path")
        index, match = summary.one(r"^worst slack max " + NUMBER + r"$", "worst slack max line")
        if float(match.group(1)) > setup_slacks["slow"] + 0.05:
            summary.fail(index + 1, "worst setup slack above the slow corner's worst path")
        index, match = summary.one(r"^worst slack min " + NUMBER + r"$", "worst slack min line")
        if float(match.group(1)) > hold_slacks["fast"] + 0.05:
            summary.fail(index + 1, "worst hold slack above the fast corner's worst path")
        figures["setup"] = signed(setup_slacks["slow"])
        figures["hold"] = signed(hold_slacks["fast"])
        figures["tns"] = tns_ns(summary, r"^tns max " + NUMBER + r"$", "tns max line")[1]
        return figures, f"{files[2]}_setup.rpt and _hold.rpt paths by corner, {files[1]} tns"

    summary.fail(1, "summary format not known")


def check_report(build, log, name):
    check_written(log, build, name)
    return Text(build / "reports" / name)


# GLOBAL ROUTE
# The first route and the incremental pass after the repair each end with a
# global_route runtime line. The first route prints a per-layer table only
# when run verbose. The congestion report file is rewritten by each pass that
# leaves congestion, so its sha256 tells which pass wrote it.
def congestion(build, log, layers, report_name):
    ends = [index for index, match in log.find(layout_log.RUNTIME) if match.group(1) == "global_route"]
    if not ends:
        log.fail(len(log.lines), "no global route")
    first_end = ends[0]
    repair_end = ends[1] if len(ends) > 1 else None

    per_layer = {}
    table = log.find(r"Final congestion report:", 0, first_end + 1)
    if table:
        start = table[-1][0]
        for index in range(start + 1, min(start + 40, len(log.lines))):
            line = log.lines[index]
            match = re.match(r"^(M\d+|Total)\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$", line)
            if match:
                per_layer[match.group(1)] = int(match.group(4))
                if match.group(1) == "Total":
                    break
        if "Total" not in per_layer:
            log.fail(start + 1, "congestion table not understood")
        for layer in layers:
            if layer not in per_layer:
                log.fail(start + 1, f"no {layer} in the congestion table")

    def pass_warning(first, last):
        found = log.find(layout_log.OVERFLOW, first, last)
        return int(found[-1][1].group(1)) if found else 0

    first_edges = pass_warning(0, first_end + 1)
    passes = [("first route", 0, first_end + 1)]
    if repair_end is not None:
        passes.append(("repair pass", first_end + 1, repair_end + 1))
    final_name, final_first, final_last = passes[-1]

    report = build / "reports" / report_name if report_name else None
    writes = written(log, report_name) if report_name else []
    file_pass = None
    if report and report.is_file():
        digest = sha256(report)
        for index, match in writes:
            if match.group(2) == digest:
                file_pass = next(name for name, first, last in passes if first <= index < last)
        if file_pass is None:
            raise ReadError(f"{report}: matches no congestion report that {log.path} wrote")
    elif writes:
        raise ReadError(f"{report}: missing, written at {log.path}:{writes[-1][0] + 1}")

    if file_pass == final_name:
        text = Text(report)
        total = 0
        for index, match in text.find(r"congestion:(\d+)"):
            total += int(match.group(1))
        if not text.find(r"^violation type: .*congestion"):
            text.fail(1, "no congestion entry")
        source = f"{report_name} of the {final_name}"
    elif pass_warning(final_first, final_last):
        log.fail(final_last, f"the {final_name} warns of edges over their tracks but wrote no congestion report")
    else:
        total = 0
        source = f"no congestion report from the {final_name}"

    if per_layer:
        layer_values = {layer: str(per_layer[layer]) for layer in layers}
        source += f", layers from the first route's table (total {per_layer['Total']})"
    elif first_edges == 0 and total == 0 and not writes:
        layer_values = {layer: "0" for layer in layers}
        source += " or the first route, so every layer 0"
    else:
        layer_values = {layer: "n/a the log has no per-layer table" for layer in layers}
    return total, layer_values, source


# DETAILED ROUTE
def router_violations(build, log, drc_name, first=0, last=None):
    done = log.find(r"DRT-0198\] Complete detail routing", first, last)
    if not done:
        log.fail(len(log.lines) if last is None else last, "detailed route did not complete")
    end = done[-1][0]
    counts = log.find(r"DRT-0199\]\s+Number of violations = (\d+)", first, end)
    if not counts:
        log.fail(end + 1, "no violation count before the end of detailed routing")
    count = int(counts[-1][1].group(1))
    report = build / "reports" / drc_name
    index = check_written(log, build, drc_name, end)
    if index is None:
        log.fail(end + 1, f"{drc_name} not written after detailed routing")
    markers = len(Text(report).find(r"^\s*violation type:"))
    if markers != count:
        raise ReadError(f"{report}: {markers} markers, the router's last count is {count} ({log.path}:{counts[-1][0] + 1})")
    return count


# STAGES
def read_stage(build, design, stage, layers):
    kind, table, _ = DESIGNS[design]
    log_name, summary_name, prefix, def_name = table[stage]
    log = Text(build / "logs" / log_name)
    check_all_written(log, build)
    lines = {}
    sources = []

    # The database must be the one the stage saved: its DEF matches the
    # logged sha256, or the stage took the routed one over unchanged.
    copied = None
    if stage == "eco" and kind in ("lane", "top"):
        copied = log.find(r"^no ECO needed|^eco: 0 setup,? (and )?0 hold.* 0 slew or load violations on the routed database|^eco: 0 nets rerouted")
    def_index = check_written(log, build, def_name)
    if def_index is None:
        if stage == "eco" and copied:
            route_def = "6_route.def" if kind == "lane" else "5_2_route.def"
            route_log = Text(build / "logs" / ("6_route.log" if kind == "lane" else "5_route.log"))
            if check_written(route_log, build, route_def) is None:
                route_log.fail(len(route_log.lines), f"{route_def} not written")
            if sha256(build / def_name) != sha256(build / route_def):
                raise ReadError(f"{build / def_name}: not the routed database that {log.path} says it took over")
            sources.append(f"{def_name} copied from {route_def}")
        else:
            log.fail(len(log.lines), f"log ends before the stage wrote {def_name}")

    figures, source = timing(kind, stage, build, log, (log_name, summary_name, prefix))
    sources.append(source)

    sizes, blocks = lef_sizes(log, build)
    count, area = count_cells(build / def_name, sizes, blocks)
    if stage == "global_route" and kind == "lane":
        # The lane saves no database at global route. Its routed DEF holds the
        # same cells plus fillers, as the last legalization's area shows.
        index, match = log.one(r"DPL-0007\] Movable instances area: " + NUMBER + " um", "legalization after the repair")
        if abs(float(match.group(1)) - area) > 0.01:
            log.fail(index + 1, f"area {match.group(1)} after the repair, {area:.2f} in {def_name}")
        sources.append(f"cells of {def_name} (fillers left out)")
    else:
        sources.append(f"cells of {def_name}")

    lines["setup_wns_ps"] = f"slow {figures['setup']}"
    lines["setup_tns_ns"] = f"slow {figures['tns']:.3f}"
    lines["hold_wns_ps"] = f"fast {figures['hold']}"
    lines["cells"] = str(count)
    lines["cell_area_um2"] = f"{area:.1f}"

    if stage == "global_route":
        report_name = "5_1_grt_congestion.rpt" if kind == "top" else "6_congestion.rpt"
        total, layer_values, source = congestion(build, log, layers, report_name)
        sources.append(source)
        lines["overflow total"] = str(total)
        for layer in layers:
            lines[f"overflow {layer}"] = layer_values[layer]

    if stage == "detailed_route":
        drc = "5_2_route_drc.rpt" if kind == "top" else "6_route_drc.rpt"
        lines["drc_violations"] = str(router_violations(build, log, drc))
        sources.append(f"router count and {drc}")
    if stage == "eco":
        if log.find(r"DRT-0194\] Start detail routing"):
            lines["drc_violations"] = str(router_violations(build, log, "6_eco_drc.rpt"))
            sources.append("router count and 6_eco_drc.rpt")
        elif copied:
            route_log = Text(build / "logs" / ("6_route.log" if kind == "lane" else "5_route.log"))
            drc = "5_2_route_drc.rpt" if kind == "top" else "6_route_drc.rpt"
            lines["drc_violations"] = str(router_violations(build, route_log, drc))
            sources.append(f"no reroute, the detailed route's {drc}")
        else:
            log.fail(len(log.lines), "ECO stage neither routed nor took the routed database over")
    return lines, "; ".join(sources)


def stages_reached(build, design):
    _, table, _ = DESIGNS[design]
    reached = [stage for stage in STAGES if stage in table and (build / "logs" / table[stage][0]).is_file()]
    order = [stage for stage in STAGES if stage in table]
    if reached and reached != order[: len(reached)]:
        missing = next(stage for stage in order if stage not in reached)
        raise ReadError(f"{build / 'logs' / table[missing][0]}: missing, though a later stage ran")
    return reached


def write_report(out, design, stage, source, lines):
    text = [f"design {design}", f"stage {stage}", f"source {source}"]
    text += [f"{key} {value}" for key, value in lines.items()]
    out.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="a design's build folder, such as build/tfu_lane")
    parser.add_argument("--out", required=True, help="folder for one report a stage")
    parser.add_argument("--through", choices=STAGES, help="last stage the run must have reached")
    args = parser.parse_args()

    build = Path(args.build)
    design = build.name
    if design not in DESIGNS:
        print(f"{build}: design {design} not known", file=sys.stderr)
        return 1
    layers = DESIGNS[design][2]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        reached = stages_reached(build, design)
        if not reached:
            raise ReadError(f"{build / 'logs'}: no stage log")
        if args.through and args.through not in reached:
            table = DESIGNS[design][1]
            raise ReadError(f"{build / 'logs' / table[args.through][0]}: missing, the run reached {args.through}")
        if args.through:
            reached = reached[: reached.index(args.through) + 1]
        for stage in reached:
            lines, source = read_stage(build, design, stage, layers)
            write_report(out / f"{design}.{stage}.txt", design, stage, source, lines)
            print(f"{design} {stage}: written")
    except ReadError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
