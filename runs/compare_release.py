#!/usr/bin/env python3
"""Before-and-after table of two release builds, from the sign-off reports.

usage: compare_release.py BEFORE_BUILD AFTER_BUILD [LABEL_BEFORE LABEL_AFTER]

Each BUILD is a build folder of a 'make signoff' run: it reads
signoff/LEVEL/report.json (functional load), signoff/LEVEL-shift/report.json
(shift load) and steps/instance_count.log. Prints reStructuredText tables of
slack by mode and corner, power and IR at both loads, and instances. Exits 1
when a report or a figure is missing.
"""
import json
import os
import re
import sys

LEVELS = ("gemv_part", "gemv_engine")


def load(build, name):
    path = os.path.join(build, "signoff", name, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"no report {path}")
    with open(path) as handle:
        return json.load(handle)["figures"]


def figure(figures, key, path):
    if key not in figures:
        sys.exit(f"no figure {key} in {path}")
    return figures[key]


def instances(build):
    path = os.path.join(build, "signoff", "steps", "instance_count.log")
    if not os.path.isfile(path):
        sys.exit(f"no instance count {path}")
    rows = {}
    with open(path) as handle:
        for line in handle:
            # cells, hold, [spares,] memories, taps, fill: the spares column
            # came with release 1.2
            match = re.match(r"^(gemv_part|gemv_engine \(own\)|flattened)((?:\s+\d+){5,6})\s*$", line)
            if match:
                numbers = [int(value) for value in match.group(2).split()]
                spares = numbers[2] if len(numbers) == 6 else 0
                memories = numbers[3] if len(numbers) == 6 else numbers[2]
                rows[match.group(1)] = (numbers[0] + memories, numbers[1], spares)
    if len(rows) != 3:
        sys.exit(f"{path}: {len(rows)} of 3 rows read")
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    before, after = sys.argv[1], sys.argv[2]
    labels = sys.argv[3:5] if len(sys.argv) == 5 else ["before", "after"]
    func = {(b, level): load(b, level) for b in (before, after) for level in LEVELS}
    shift = {(b, level): load(b, f"{level}-shift") for b in (before, after) for level in LEVELS}

    rows = []
    for level in LEVELS:
        for mode in ("func", "shift", "capture"):
            for corner in ("SS", "FF"):
                row = [level, mode, corner]
                for check in ("setup", "hold"):
                    for build in (before, after):
                        key = f"{check}_slack_{mode}_{corner}_ns"
                        row.append(f"{figure(func[(build, level)], key, build) * 1000:+.1f}")
                rows.append(row)
    print(table(["Level", "Mode", "Corner", f"Setup {labels[0]}", f"Setup {labels[1]}",
                 f"Hold {labels[0]}", f"Hold {labels[1]}"], rows))
    print()

    rows = []
    for level in LEVELS:
        for load_name, reports in (("func", func), ("shift", shift)):
            row = [level, load_name]
            for key, scale, form in (("power_mw", 1, "{:.2f}"), ("ir_drop_pct", 1, "{:.3f}%")):
                for build in (before, after):
                    row.append(form.format(figure(reports[(build, level)], key, build) * scale))
            rows.append(row)
    print(table(["Level", "Load", f"Power {labels[0]} (mW)", f"Power {labels[1]} (mW)",
                 f"IR {labels[0]}", f"IR {labels[1]}"], rows))
    print()

    counts = {build: instances(build) for build in (before, after)}
    rows = []
    for name in ("gemv_part", "gemv_engine (own)", "flattened"):
        rows.append([name, f"{counts[before][name][0]:,}", f"{counts[after][name][0]:,}",
                     f"{counts[before][name][1]:,}", f"{counts[after][name][1]:,}",
                     f"{counts[before][name][2]:,}", f"{counts[after][name][2]:,}"])
    print(table(["Level", f"Instances {labels[0]}", f"Instances {labels[1]}",
                 f"Hold {labels[0]}", f"Hold {labels[1]}", f"Spares {labels[0]}", f"Spares {labels[1]}"], rows))


if __name__ == "__main__":
    main()
