"""Nets of the electrical repair at global route by lane crossing and by what the net needs."""

import csv
import sys
from collections import Counter

COLUMNS = ["net", "saved_buffers", "saved_area_um2", "trial_buffers", "driver", "driver_cell", "loads", "lane_pins",
           "over_lane", "macro_pins", "over_macro", "route_um", "slew_ps", "slew_limit_ps", "slew_slack_ps", "cap_ff", "cap_limit_ff",
           "cap_slack_ff", "fanout", "fanout_limit", "fanout_slack", "setup_slack_ps", "hold_slack_ps"]


def number(text):
    if text in ("NA", "inf", "-inf", ""):
        return None
    return float(text)


def need(row, max_wire):
    """The first limit that the net breaks before any repair, or none."""
    for column, reason in (("slew_slack_ps", "slew"), ("cap_slack_ff", "load"), ("fanout_slack", "fanout")):
        value = number(row[column])
        if value is not None and value < 0:
            return reason
    if float(row["route_um"]) > max_wire:
        return "length"
    value = number(row["setup_slack_ps"])
    if value is not None and value < 0:
        return "timing"
    return "none"


def share(row):
    slew, limit = number(row["slew_ps"]), number(row["slew_limit_ps"])
    if slew is None or not limit:
        return "no slew"
    ratio = slew / limit
    for bound, name in ((0.5, "under 50%"), (0.8, "50 to 80%"), (1.0, "80 to 100%")):
        if ratio < bound:
            return name
    return "over 100%"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: repair_summary.py NETS_TSV TRIAL_TXT OUT")
    nets_file, trial_file, out_file = sys.argv[1:]
    trial = {}
    with open(trial_file) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            trial[key] = value
    for key in ("saved_repair_buffers", "trial_repair_buffers", "max_wire_um", "cell_area_um2", "untraced"):
        if key not in trial:
            sys.exit(f"{trial_file}: no {key}")
    if int(trial["untraced"]):
        sys.exit(f"{trial_file}: {trial['untraced']} buffers not traced to a net")
    max_wire = float(trial["max_wire_um"])

    with open(nets_file) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"{nets_file}: unexpected columns {reader.fieldnames}")
        rows = list(reader)

    saved = [row for row in rows if int(row["saved_buffers"])]
    trial_rows = [row for row in rows if int(row["trial_buffers"])]
    if sum(int(row["saved_buffers"]) for row in saved) != int(trial["saved_repair_buffers"]):
        sys.exit(f"{nets_file}: buffer count differs from {trial_file}")

    def place(row):
        if int(row["lane_pins"]):
            return "into a lane"
        if row["over_lane"] == "1":
            return "over a lane"
        if int(row["macro_pins"]):
            return "into a register file"
        if row["over_macro"] == "1":
            return "over a register file"
        return "clear of blocks"

    lines = ["Buffers of the saved repair at global route, by net", ""]
    lines.append(f"{'group':<34}{'nets':>8}{'buffers':>10}{'area um2':>11}{'kept':>8}")

    def add(groups, order):
        for name in order:
            members = groups.get(name, [])
            buffers = sum(int(row["saved_buffers"]) for row in members)
            area = sum(float(row["saved_area_um2"]) for row in members)
            kept = sum(1 for row in members if int(row["trial_buffers"]))
            lines.append(f"{name:<34}{len(members):>8}{buffers:>10}{area:>11.1f}{kept:>8}")

    by_place, by_need, by_share = {}, {}, {}
    for row in saved:
        by_place.setdefault(place(row), []).append(row)
        by_need.setdefault(need(row, max_wire), []).append(row)
        by_share.setdefault(share(row), []).append(row)
    add(by_place, ["into a lane", "over a lane", "into a register file", "over a register file", "clear of blocks"])
    lines.append("")
    add({f"needs: {key}": value for key, value in by_need.items()},
        [f"needs: {key}" for key in ("slew", "load", "fanout", "length", "timing", "none")])
    lines.append("")
    add({f"slew of limit: {key}": value for key, value in by_share.items()},
        [f"slew of limit: {key}" for key in ("under 50%", "50 to 80%", "80 to 100%", "over 100%", "no slew")])
    lines.append("")
    lines.append(f"Longest wire that the repair leaves unbuffered: {max_wire:.1f} um")
    lines.append("")

    lines.append("Nets that the trial repair buffered")
    lines.append("")
    lines.append(f"{'net':<16}{'saved':>6}{'trial':>6}  {'driver':<44}{'loads':>6}{'route um':>9}"
                 f"{'slew ps':>9}{'limit':>7}{'cap fF':>8}{'limit':>8}{'setup ps':>9}  {'blocks':<22}need")
    reasons = Counter()
    for row in sorted(trial_rows, key=lambda row: row["net"]):
        reason = need(row, max_wire)
        reasons[reason] += 1
        lines.append(f"{row['net']:<16}{row['saved_buffers']:>6}{row['trial_buffers']:>6}  {row['driver'][:43]:<44}"
                     f"{row['loads']:>6}{row['route_um']:>9}{row['slew_ps']:>9}{row['slew_limit_ps']:>7}"
                     f"{row['cap_ff']:>8}{row['cap_limit_ff']:>8}{row['setup_slack_ps']:>9}  {place(row):<22}"
                     f"{reason}")
    lines.append("")
    lines.append("Trial nets by need: " + ", ".join(f"{key} {value}" for key, value in sorted(reasons.items())))
    lines.append("")
    lines.append("Trial figures")
    lines.append("")
    for key, value in trial.items():
        lines.append(f"{key:<36}{value}")
    lines.append("")
    with open(out_file, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
