#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.1
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
OWN_LOGIC_GROUPS = ["clock", "sequential", "combinational"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# ASAP7 CELL KINDS
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
CELL_KINDS = [
    ("flop", ("DFF", "SDF", "ASYNC_DFF")),
    ("latch", ("DHL", "DLL")),
    ("clock_gate", ("ICG",)),
    ("buffer", ("BUF", "HB")),
    ("inverter", ("INV", "CKINV")),
    ("tie", ("TIEHI", "TIELO")),
    ("physical", ("FILLER", "DECAP", "TAPCELL")),
    ("logic", ("AND", "NAND", "OR", "NOR", "XOR", "XNOR", "AO", "OA", "A2O", "O2A", "MAJ", "FA", "HA")),
]


def fail(message):
    sys.exit(f"power_table: {message}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {what} {path}: {error}")


def cell_kind(cell):
    base = CELL_SUFFIX.sub("", cell)
    if base == cell:
        return None
    for kind, prefixes in CELL_KINDS:
        if base.startswith(prefixes):
            return kind
    return None


# SIGN-OFF REPORT
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path, "the sign-off report"))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON: {error}")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}; the power check did not pass in this run")
    power = (report.get("checks") or {}).get("power") or {}
    workload = ""
    for item in power.get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            workload = f"{match[1]}, mode {match[2]}, corner {match[3]}"
    if not workload:
        fail(f"{path}: the power check names no workload run")
    block_notes = {}
    for note in power.get("notes", []):
        match = re.fullmatch(r"each (\S+) counts with the (\S+) mW of its own run", note)
        if match:
            block_notes[match[1]] = float(match[2])
    return report, figures, workload, block_notes


# INSTANCE POWER
def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path, "the instance power table").splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        if not all(map(math.isfinite, (internal, switching, leakage, total))):
            fail(f"{path}:{number}: power is not a finite number")
        if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            fail(f"{path}:{number}: {fields[0]} given twice")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage}
    if not instances:
        fail(f"{path}: no instance")
    return instances


# SIGN-OFF GROUPS AND CLOCKS
def read_groups(folder):
    path = folder / "power" / "clocks.log"
    text = read_text(path, "the clock and group log")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    clocks = [(source, float(period), int(registers))
              for source, period, registers in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)]
    if not clocks:
        fail(f"{path}: no clock")
    return groups, max(clocks, key=lambda clock: clock[2])


# ACTIVITY
def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    applying = False
    for number, line in enumerate(read_text(path, "the activity annotation").splitlines(), 1):
        if line.startswith('set "::so::activity('):
            match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
            if applying or not match:
                fail(f"{path}:{number}: cannot read '{line}'")
            try:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line}'")
        elif line.startswith("foreach") or applying:
            applying = True
        elif line.strip():
            fail(f"{path}:{number}: cannot read '{line}'")
    if not activity or not applying:
        fail(f"{path}: no activity, or no command that applies it")
    return activity


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read the Liberty here")
        if match[1] is not None:
            tokens.append(("word", match[1][1:-1]))
        elif match[2] is not None:
            tokens.append((match[2], match[2]))
        elif match[3] is not None:
            tokens.append(("word", match[3]))
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path, "the macro Liberty"), path)
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            fail(f"{path}: malformed Liberty near token {position}")
        position += 1
        return tokens[position - 1][1]

    def statements(closing):
        nonlocal position
        body = []
        while position < len(tokens) and tokens[position][0] != closing:
            name = expect("word")
            if tokens[position][0] == ":":
                position += 1
                value = expect("word")
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                body.append({"name": name, "value": value})
                continue
            expect("(")
            arguments = []
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                arguments.append(expect("word"))
            expect(")")
            node = {"name": name, "arguments": arguments, "body": None}
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                node["body"] = statements("}")
                expect("}")
            elif position < len(tokens) and tokens[position][0] == ";":
                position += 1
            body.append(node)
        return body

    library = statements(None)
    if len(library) != 1 or library[0]["name"] != "library" or library[0]["body"] is None:
        fail(f"{path}: not one library group")
    return library[0]


def children(node, name):
    return [child for child in node["body"] or [] if child["name"] == name and "body" in child]


def attribute(node, name):
    for child in node["body"] or []:
        if child["name"] == name:
            return child.get("value", child.get("arguments"))
    return None


def unit_value(text, units, path):
    match = re.fullmatch(r"\s*([0-9.eE+-]*)\s*([a-zA-Z]+)\s*", text)
    if not match or match[2].lower() not in units:
        fail(f"{path}: cannot read the unit '{text}'")
    return float(match[1] or 1) * units[match[2].lower()]


def clock_pin_energies(path):
    library = parse_liberty(path)
    capacitance = attribute(library, "capacitive_load_unit")
    voltage = attribute(library, "voltage_unit")
    if not capacitance or not voltage:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower(), math.nan)
    volts = unit_value(voltage, {"v": 1.0, "mv": 1e-3}, path)
    if not math.isfinite(farads):
        fail(f"{path}: cannot read capacitive_load_unit {capacitance}")
    energy_unit = farads * volts * volts
    cells = {}
    for cell in children(library, "cell"):
        pins = {}
        for pin in children(cell, "pin"):
            if attribute(pin, "clock") != "true":
                continue
            energy = spread = 0.0
            powers = children(pin, "internal_power")
            for power in powers:
                if attribute(power, "when") is not None or attribute(power, "related_pin") is not None:
                    fail(f"{path}: internal power of clock pin {pin['arguments'][0]} under a condition, "
                         "which this table cannot weigh")
                edges = []
                for edge in ("rise_power", "fall_power"):
                    for table in children(power, edge):
                        values = [float(value) for row in attribute(table, "values") or []
                                  for value in row.replace(",", " ").split()]
                        if not values:
                            fail(f"{path}: {edge} of clock pin {pin['arguments'][0]} has no values")
                        edges.append((min(values), max(values)))
                # The timer takes the mean of the rise and fall energies, and adds up the groups.
                if edges:
                    energy += sum(low + high for low, high in edges) / 2 / len(edges)
                    spread += sum(high - low for low, high in edges) / len(edges)
            if powers:
                pins[pin["arguments"][0]] = (energy * energy_unit, spread * energy_unit)
        cells[cell["arguments"][0]] = pins
    return cells


# CONFIGURATION
def read_sram_power(path, root):
    merged = {}
    seen = set()

    def load(file):
        if file in seen:
            fail(f"{file}: included twice")
        seen.add(file)
        try:
            data = tomllib.loads(read_text(root / file, "the sign-off configuration"))
        except tomllib.TOMLDecodeError as error:
            fail(f"{file}: {error}")
        includes = data.get("include", [])
        for included in [includes] if isinstance(includes, str) else includes:
            load(included)
        merged.update((data.get("power") or {}).get("macro_mw") or {})

    load(path)
    return merged


# STAGE DEFS
def def_components(path):
    names = []
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    inside = line.startswith("COMPONENTS ")
                    continue
                if line.startswith("END COMPONENTS"):
                    return names
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names.append(match[1].replace("\\", ""))
    except OSError as error:
        fail(f"cannot read the stage DEF {path}: {error}")
    fail(f"{path}: no complete COMPONENTS section")


def insertion_stages(layout, stages, report):
    # A buffer belongs to the stage from which it stands in every later DEF, since
    # repair can reuse the name of a buffer that an earlier stage removed.
    present = []
    for name, label in stages:
        path = layout / f"{name}.def"
        present.append((label, set(def_components(path)), path))
    final = present[-1][2]
    recorded = {value for key, value in (report.get("inputs") or {}).items() if key.endswith(".def")}
    if not recorded:
        fail("the sign-off report names no layout DEF among its inputs, so the stage DEFs cannot be matched to it")
    if hashlib.sha256(final.read_bytes()).hexdigest() not in recorded:
        fail(f"{final} is not the layout that sign-off read (its sha256 is not among the report's inputs)")
    stage_of = {}
    for instance in present[-1][1]:
        label = present[-1][0]
        for earlier_label, names, _ in reversed(present[:-1]):
            if instance not in names:
                break
            label = earlier_label
        stage_of[instance] = label
    return stage_of, present[-1][1]


# CLASSES
def unit_of(instance):
    return re.split(r"[./]", instance, maxsplit=1)[0] if re.search(r"[./]", instance) else None


def build_rows(arguments):
    folder = arguments.signoff
    report, figures, workload, block_notes = read_report(folder)
    instances = read_instances(folder)
    groups, main_clock = read_groups(folder)
    activity = read_activity(folder)
    level = report.get("name") or report.get("top")
    sram_power = read_sram_power(arguments.config or f"signoff/{level}.toml", arguments.root)
    stage_of, final_names = insertion_stages(arguments.layout, arguments.stages, report)
    if final_names != set(instances):
        fail(f"instances.tsv has {len(set(instances) - final_names)} instances that the final stage DEF lacks "
             f"and lacks {len(final_names - set(instances))} of its instances")

    macro_pins = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        macro_pins.update(clock_pin_energies(path))
    blocks = {}
    for text in arguments.block:
        name, _, path = text.partition("=")
        blocks[name] = read_report(Path(path).parent)[1]["power_mw"]
        if name in block_notes and f"{blocks[name]:.4g}" != f"{block_notes[name]:.4g}":
            fail(f"{path}: {name} has {blocks[name]:.4g} mW, but sign-off counted it with {block_notes[name]:.4g} mW")
    for name in block_notes:
        if name not in blocks:
            fail(f"sign-off counted each {name} with its own run's power: give that run's report with --block {name}=PATH")
    clock_port = main_clock[0].replace("/", ".")
    if clock_port not in activity:
        fail(f"no activity for the clock {clock_port}")
    clock_density = activity[clock_port][0]

    # CLASS OF EACH INSTANCE
    rows = {}
    pin_rows = defaultdict(list)
    sram = defaultdict(int)
    first_stage = arguments.stages[0][1]
    stage_labels = [label for _, label in arguments.stages]

    def add(label, family, sort_key, group, entry, watts=None):
        row = rows.setdefault((label, group), {"row": label, "family": family, "group": group, "sort": sort_key,
                                               "cells": 0, "internal": 0.0, "switching": 0.0, "power": 0.0})
        row["cells"] += 1
        if watts is None:
            row["internal"] += entry["internal"]
            row["switching"] += entry["switching"]
            row["power"] += entry["internal"] + entry["switching"]
        else:
            row["internal"] = row["switching"] = None
            row["power"] += watts

    def add_leakage(label, group, entry, counted):
        row = rows.setdefault((label, group), {"row": label, "family": "leakage", "group": group,
                                               "sort": (9, label), "cells": 0 if counted else None,
                                               "internal": None, "switching": None, "power": 0.0})
        if counted:
            row["cells"] += 1
        row["power"] += entry["leakage"]

    for name, entry in instances.items():
        cell = entry["cell"]
        group = groups.get(name, "combinational")
        if cell in blocks:
            add(f"{name} ({cell}), own run's power_mw", "hardened blocks", (1, name), "macro", entry, blocks[cell] / 1e3)
            continue
        if cell in macro_pins:
            label = f"{name} ({cell})"
            add(label, "macros, Liberty", (0, name), "macro", entry)
            add_leakage("leakage, macros", "macro", entry, True)
            if cell in sram_power:
                sram[cell] += 1
            for pin, (energy, spread) in sorted(macro_pins[cell].items()):
                key = f"{name}.{pin}".replace("/", ".")
                if key not in activity:
                    fail(f"no activity for the clock pin {key}")
                density = activity[key][0]
                pin_rows[(label, "macro")].append({"pin": pin, "power": density * energy,
                                                   "rate": density / clock_density, "spread": density * spread})
            shares = sum(pin_row["power"] for pin_row in pin_rows[(label, "macro")])
            if shares > entry["internal"] * (1 + 1e-5):
                fail(f"{name}: its clock pins' share {shares * 1e3:.3f} mW exceeds its internal power "
                     f"{entry['internal'] * 1e3:.3f} mW")
            continue
        kind = cell_kind(cell)
        if kind is None:
            fail(f"{name}: unknown cell class of {cell}")
        add_leakage("leakage, standard cells", group, entry, False)
        if kind == "physical":
            add("fillers, decaps and taps", "other logic", (7, 1), group, entry)
        elif kind == "clock_gate":
            add("clock gates", "clock gates", (5, ""), group, entry)
        elif group == "clock" and kind in ("buffer", "inverter"):
            add("clock tree buffers and inverters", "clock tree", (4, ""), group, entry)
        elif kind in ("flop", "latch"):
            unit = unit_of(name) or f"{level}'s own"
            add(f"{'flip-flops' if kind == 'flop' else 'latches'}, {unit}", "flip-flops", (3, unit), group, entry)
        elif kind in ("buffer", "inverter") and stage_of[name] != first_stage:
            stage = stage_of[name]
            hold = re.fullmatch(r"hold\d+", re.split(r"[./]", name)[-1]) is not None
            label = f"{'hold buffers' if hold else 'buffers and inverters'}, {stage.replace('_', ' ')} stage"
            add(label, "buffers", (6, stage_labels.index(stage), hold), group, entry)
        elif group == "clock":
            add("other cells of the clock network", "clock tree", (4, "~"), group, entry)
        else:
            add("other logic", "other logic", (7, 0), group, entry)

    missing = [cell for cell in sram_power if cell not in sram]
    if missing:
        fail(f"the configuration gives SRAM power to {', '.join(missing)}, which is no macro of this layout")
    for cell, count in sram.items():
        each = sram_power[cell]
        rows[(cell, "sram")] = {"row": f"SRAM power of the specification, {cell} ({count} x {each:g} mW)",
                                "family": "SRAM power of the specification", "group": "macro", "sort": (2, cell),
                                "cells": count, "internal": None, "switching": None, "power": count * each / 1e3}

    table = []
    for key in sorted(rows, key=lambda key: (rows[key]["sort"], GROUPS.index(rows[key]["group"]))):
        table.append(dict(rows[key], part=False))
        for pin_row in pin_rows.get(key, []):
            table.append({"row": f"clock pin {pin_row['pin']}, {pin_row['rate'] * 100:.1f}% of {main_clock[0]}'s edges",
                          "family": "", "group": "", "cells": None, "internal": pin_row["power"],
                          "switching": None, "power": pin_row["power"], "part": True, "spread": pin_row["spread"]})

    # SUMS AGAINST SIGN-OFF
    total = sum(row["power"] for row in table if not row["part"]) * 1e3
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the rows add up to {total:.3f} mW, but sign-off reports power_mw {figures['power_mw']:.3f} mW")
    group_sums = {group: sum(row["power"] for row in table if not row["part"] and row["group"] == group) * 1e3
                  for group in GROUPS}
    for group in GROUPS:
        reported = figures.get(f"{group}_power_mw", 0.0)
        if abs(group_sums[group] - reported) > TOLERANCE_MW:
            fail(f"the {group} rows add up to {group_sums[group]:.3f} mW, but sign-off reports "
                 f"{group}_power_mw {reported:.3f} mW")
    own_families = defaultdict(float)
    for row in table:
        if row["group"] in OWN_LOGIC_GROUPS:
            own_families[row["family"]] += row["power"] * 1e3
    return table, {
        "level": level, "workload": workload, "total": total, "power_mw": figures["power_mw"],
        "own_logic": sum(figures[f"{group}_power_mw"] for group in OWN_LOGIC_GROUPS),
        "own_groups": [figures[f"{group}_power_mw"] for group in OWN_LOGIC_GROUPS],
        "own_logic_rows": sum(group_sums[group] for group in OWN_LOGIC_GROUPS),
        "own_families": dict(own_families),
        "spread": max([row["spread"] for row in table if row["part"]], default=0.0) * 1e3,
    }


# OUTPUT
def milliwatts(value):
    return "" if value is None else f"{value * 1e3:.3f}"


def own_logic_text(summary):
    parts = ", ".join(f"{family} {power:.3f}" for family, power in
                      sorted(summary["own_families"].items(), key=lambda item: -item[1]))
    groups = " + ".join(f"{power:.3f}" for power in summary["own_groups"])
    return (f"own logic (clock, sequential and combinational power) is {groups} = {summary['own_logic']:.3f} mW, "
            f"and its rows add up to {summary['own_logic_rows']:.3f} mW ({parts})")


def write_csv(path, table, summary, title):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/power_table.py. {title}\n")
        handle.write(f"# power_mw {summary['power_mw']:.3f}, {own_logic_text(summary)}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["row", "class", "signoff_group", "cells", "internal_mw", "switching_mw", "power_mw", "in_sum"])
        for row in table:
            writer.writerow([row["row"], row["family"], row["group"], "" if row["cells"] is None else row["cells"],
                             milliwatts(row["internal"]), milliwatts(row["switching"]), milliwatts(row["power"]),
                             "no" if row["part"] else "yes"])
        writer.writerow(["total", "", "", "", "", "", f"{summary['total']:.3f}", ""])


def write_rst(path, table, summary, title):
    lines = [".. Generated by scripts/power_table.py; do not edit.", "",
             f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 50 16 8 9 9 8", "",
             "   * - class", "     - sign-off group", "     - cells", "     - internal (mW)",
             "     - switching (mW)", "     - power (mW)"]
    for row in table:
        cells = [f"of which {row['row']}" if row["part"] else row["row"], row["group"],
                 "" if row["cells"] is None else f"{row['cells']:,}", milliwatts(row["internal"]),
                 milliwatts(row["switching"]), milliwatts(row["power"])]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    lines += ["   * - total", "     -", "     -", "     -", "     -", f"     - {summary['total']:.3f}", ""]
    flat = ("The clock pins' energy tables are flat in slew." if summary["spread"] < 0.0005 else
            f"The clock pins' energy tables vary with slew by up to {summary['spread']:.3f} mW at these rates, "
            "and the share takes the middle of the table.")
    lines += [f"Sign-off reports power_mw {summary['power_mw']:.3f} mW. The {own_logic_text(summary)}.", "",
              "A clock pin's share is the macro's Liberty energy on that pin (the mean of its rise and fall tables) "
              "times the pin's toggle rate in the activity annotation, as the timer weighs it. It is part of the "
              f"macro's row above it and is not added to the total. {flat}", ""]
    Path(path).write_text("\n".join(lines))


def stage_list(text):
    stages = []
    for item in text.split():
        name, separator, label = item.partition(":")
        if not separator or not name or not label:
            fail(f"stage '{item}' is not NAME:LABEL")
        stages.append((name, label))
    if not stages:
        fail("no stage DEF given")
    if len({label for _, label in stages}) != len(stages):
        fail("two stages have the same label")
    return stages


def main():
    parser = argparse.ArgumentParser(description="Power table by class from a sign-off run.")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--layout", type=Path, required=True, help="layout folder with the stage DEFs")
    parser.add_argument("--stages", type=stage_list, required=True, help="'NAME:LABEL ...', first to final stage")
    parser.add_argument("--config", help="sign-off configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root")
    parser.add_argument("--block", action="append", default=[], help="NAME=REPORT.json of a hardened block's run")
    parser.add_argument("--run", default="", help="run name for the table's title")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    table, summary = build_rows(arguments)
    title = f"Power by class of {summary['level']}"
    title += f", layout run {arguments.run}" if arguments.run else ""
    title += f", sign-off folder {arguments.signoff}, workload {summary['workload']}"
    write_csv(arguments.csv, table, summary, title)
    write_rst(arguments.rst, table, summary, title)
    print(f"{summary['level']}: the rows add up to {summary['total']:.3f} mW, "
          f"sign-off's power_mw is {summary['power_mw']:.3f} mW")
    print(f"{summary['level']}: {own_logic_text(summary)}")


if __name__ == "__main__":
    main()
