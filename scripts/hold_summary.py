"""Hold buffers of a level by stage and cause, and how many the final parasitics still need."""

import csv
import sys
from collections import Counter, defaultdict

CAUSES = ["input_port", "output_port", "lane", "scan", "register_file", "register", "unconstrained"]


def removable(slack, delays, margin):
    """Buffers that the path can lose, smallest delay first, while its slack stays at the margin."""
    spare = slack - margin
    names = set()
    for name, delay in sorted(delays, key=lambda item: item[1]):
        if delay > spare:
            break
        spare -= delay
        names.add(name)
    return names


def main():
    if len(sys.argv) < 6 or len(sys.argv) % 2:
        sys.exit("usage: hold_summary.py HOLD_TSV OUT MARGIN,MARGIN STEP LIST [STEP LIST ...]")
    table_file, out_file = sys.argv[1], sys.argv[2]
    margins = [float(value) for value in sys.argv[3].split(",")]
    steps = sys.argv[4::2]
    lists = sys.argv[5::2]

    first = {}
    added = Counter()
    for step, list_file in zip(steps, lists):
        with open(list_file) as handle:
            for name in handle.read().split():
                if name not in first:
                    first[name] = step
                    added[step] += 1

    with open(table_file) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["buffer", "cell", "stage", "cause", "startpoint", "endpoint", "slack_ps", "delay_ps",
                    "path_hold_buffers"]
        if reader.fieldnames != expected:
            sys.exit(f"{table_file}: unexpected columns {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        sys.exit(f"{table_file}: no hold buffers")

    final = Counter()
    by_cause = defaultdict(Counter)
    needed = {margin: defaultdict(Counter) for margin in margins}
    for row in rows:
        stage, cause = row["stage"], row["cause"]
        if stage not in steps or cause not in CAUSES:
            sys.exit(f"{table_file}: unknown stage or cause in {row['buffer']}")
        final[stage] += 1
        by_cause[stage][cause] += 1
        if cause == "unconstrained":
            for margin in margins:
                needed[margin][stage][cause] += 0
            continue
        slack = float(row["slack_ps"])
        delays = []
        for item in row["path_hold_buffers"].split(","):
            name, delay = item.rsplit(":", 1)
            delays.append((name, float(delay)))
        if row["buffer"] not in [name for name, _ in delays]:
            sys.exit(f"{table_file}: {row['buffer']} is not on its own path")
        for margin in margins:
            if row["buffer"] not in removable(slack, delays, margin):
                needed[margin][stage][cause] += 1

    causes = [cause for cause in CAUSES if any(by_cause[step][cause] for step in steps)]
    lines = []
    lines.append("Hold buffers by stage")
    lines.append("")
    header = f"{'stage':<14}{'added':>8}{'at final':>10}" + "".join(f"{'needed ' + format(m, '.0f') + ' ps':>16}" for m in margins)
    lines.append(header)
    for step in steps:
        cells = "".join(f"{sum(needed[m][step].values()):>16}" for m in margins)
        lines.append(f"{step:<14}{added[step]:>8}{final[step]:>10}{cells}")
    cells = "".join(f"{sum(sum(needed[m][s].values()) for s in steps):>16}" for m in margins)
    lines.append(f"{'total':<14}{sum(added.values()):>8}{sum(final.values()):>10}{cells}")
    lines.append("")
    lines.append("Hold buffers at the final database by stage and cause (needed at "
                 + " / ".join(f"{m:.0f} ps" for m in margins) + " of hold slack)")
    lines.append("")
    lines.append(f"{'stage':<14}" + "".join(f"{cause:>22}" for cause in causes))
    for step in steps + ["total"]:
        cells = []
        for cause in causes:
            if step == "total":
                count = sum(by_cause[s][cause] for s in steps)
                need = [sum(needed[m][s][cause] for s in steps) for m in margins]
            else:
                count = by_cause[step][cause]
                need = [needed[m][step][cause] for m in margins]
            cells.append(f"{count} ({'/'.join(str(n) for n in need)})".rjust(22))
        lines.append(f"{step:<14}" + "".join(cells))
    lines.append("")
    with open(out_file, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
