#!/usr/bin/env python3
# ============================================================================
# macro_corners.py : corner factors of the memory macros from the kit's cells
# ============================================================================
# The memory macros have one typical view (0.7 V, 25 C). Their periphery is
# built from the same devices as the kit's standard cells: an address
# decoder of NAND and NOR gates, word-line and output drivers of inverters
# and buffers, and a clocked output latch. This script reads those cells'
# NLDM tables at TT, SS and FF, at 20 ps input slew and 2.88 fF load, and
# takes per corner the ratio r of each arc to its TT value, in the RVT and
# in the SRAM flavour (the kit's cells at its SRAM threshold). The slow factor
# is the largest ratio found, the fast factor the smallest, so that each
# corner is at least as wide as any periphery cell's.
#
# usage: macro_corners.py LIB_DIR OUT.tcl      writes the factors as Tcl
#        macro_corners.py LIB_DIR --check FILE exits 1 if FILE differs
# The landing checks run the second form. With 1.637 changed to 1.500 in a
# copy of macro_timing.tcl it failed: 'differs from the factors of the
# kit's Liberty'.
import gzip
import re
import sys
from pathlib import Path

SLEW_PS = 20.0
LOAD_FF = 2.88
OCV = 0.05
FLOOR = 0.10          # the sign-off floor for an instance with a typical view only

# (library group, cell, related pin, output pin or None for a check)
ARCS = [
    ("INVBUF", "INVx1", "A", "Y"),
    ("INVBUF", "BUFx2", "A", "Y"),
    ("SIMPLE", "NAND2xp5", "A", "Y"),
    ("SIMPLE", "NOR2xp33", "A", "Y"),
    ("SEQ", "DFFHQNx1", "CLK", "QN"),
]
CHECK = ("SEQ", "DFFHQNx1", "CLK", "D")
FLAVOURS = {"RVT": "R", "SRAM": "SRAM"}
DATES = {"INVBUF": "220122", "SIMPLE": "211120", "SEQ": "220123"}


def library(lib_dir, group, flavour, process):
    name = f"asap7sc7p5t_{group}_{flavour}_{process}_nldm_{DATES[group]}.lib"
    path = Path(lib_dir) / name
    if path.exists():
        return path, path.read_text()
    gz = path.with_name(name + ".gz")
    if gz.exists():
        return gz, gzip.open(gz, "rt").read()
    sys.exit(f"missing Liberty: {path}(.gz)")


def block(text, start):
    """The text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at:index + 1]
    sys.exit("unbalanced Liberty block")


def table_value(group_text, table):
    """Value of a table at SLEW_PS and LOAD_FF (a check: data and clock slew both SLEW_PS)."""
    match = re.search(rf"\b{table}\s*\(\s*\w+\s*\)\s*{{", group_text)
    if not match:
        return None
    body = block(group_text, match.start())
    indices = [[float(v) for v in m.split(",")] for m in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    if len(indices) != 2:
        sys.exit(f"table {table}: expected two indices")
    second = LOAD_FF if table.startswith("cell_") else SLEW_PS
    try:
        i = indices[0].index(SLEW_PS)
        j = indices[1].index(second)
    except ValueError:
        sys.exit(f"table {table}: {SLEW_PS} ps or {second} is not an index point")
    return values[i][j]


def arc_ps(text, cell, related, pin, kind):
    """Mean of rise and fall of a delay arc (kind None) or a check (setup_rising, hold_rising)."""
    cell_at = re.search(rf"cell\s*\(\s*{re.escape(cell)}\s*\)", text)
    if not cell_at:
        sys.exit(f"no cell {cell}")
    cell_text = block(text, cell_at.start())
    pin_at = re.search(rf"pin\s*\(\s*{pin}\s*\)", cell_text)
    pin_text = block(cell_text, pin_at.start())
    figures = []
    for timing in re.finditer(r"timing\s*\(\s*\)\s*{", pin_text):
        body = block(pin_text, timing.start())
        if not re.search(rf'related_pin\s*:\s*"{related}"', body):
            continue
        timing_type = re.search(r"timing_type\s*:\s*(\w+)", body)
        timing_type = timing_type.group(1) if timing_type else "combinational"
        if kind is None and timing_type in ("combinational", "rising_edge"):
            tables = ("cell_rise", "cell_fall")
        elif kind is not None and timing_type == kind:
            tables = ("rise_constraint", "fall_constraint")
        else:
            continue
        figures += [v for v in (table_value(body, t) for t in tables) if v is not None]
    if not figures:
        sys.exit(f"{cell} {related}->{pin}: no {kind or 'delay'} arc")
    return sum(figures) / len(figures)


def factors(lib_dir):
    rows = []
    for flavour, suffix in FLAVOURS.items():
        texts = {}
        for process in ("TT", "SS", "FF"):
            for group in DATES:
                texts[group, process] = library(lib_dir, group, flavour, process)
        for group, cell, related, pin in ARCS:
            name = f"{cell}_ASAP7_75t_{suffix}"
            tt, ss, ff = (arc_ps(texts[group, p][1], name, related, pin, None) for p in ("TT", "SS", "FF"))
            rows.append((name, f"{related}->{pin}", tt, ss, ff))
        group, cell, related, pin = CHECK
        name = f"{cell}_ASAP7_75t_{suffix}"
        tt, ss, ff = (arc_ps(texts[group, p][1], name, related, pin, "setup_rising") for p in ("TT", "SS", "FF"))
        rows.append((name, "setup D", tt, ss, ff))
    delays = [row for row in rows if row[1] != "setup D"]
    slow = max(row[3] / row[2] for row in delays)
    fast = min(row[4] / row[2] for row in delays)
    return rows, slow, fast


def render(rows, slow, fast):
    def derates(r):
        late = max(1.0 + FLOOR, (1.0 + OCV) * r)
        early = min(1.0 - FLOOR, (1.0 - OCV) * r)
        check = max(1.0, r)
        return late, early, check

    lines = [
        "# " + "=" * 76,
        "# macro_timing.tcl : corner factors of the memory macros",
        "# " + "=" * 76,
        "# Generated by constraints/macro_corners.py from the kit's NLDM Liberty",
        f"# (TT, SS and FF; arcs at {SLEW_PS:g} ps input slew and {LOAD_FF:g} fF). Do not edit.",
        "#",
        "# cell                          arc        TT ps    SS ps    FF ps   SS/TT  FF/TT",
    ]
    for name, arc, tt, ss, ff in rows:
        lines.append(f"# {name:<29} {arc:<9} {tt:7.2f}  {ss:7.2f}  {ff:7.2f}   {ss / tt:5.3f}  {ff / tt:5.3f}")
    lines += [
        "#",
        "# Delay ratios from the delay arcs only: slow = the largest SS/TT, fast = the",
        "# smallest FF/TT. Per corner: late = max(1.10, 1.05 r), early = min(0.90,",
        "# 0.95 r), checks (setup and hold) = max(1.0, r).",
        f"set macro_ratio(slow)    {slow:.3f}",
        "set macro_ratio(typical) 1.000",
        f"set macro_ratio(fast)    {fast:.3f}",
    ]
    for corner, r in (("slow", slow), ("typical", 1.0), ("fast", fast)):
        late, early, check = derates(r)
        lines.append(f"set macro_derate({corner}) {{late {late:.3f} early {early:.3f} check {check:.3f}}}")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) == 3:
        rows, slow, fast = factors(sys.argv[1])
        Path(sys.argv[2]).write_text(render(rows, slow, fast))
    elif len(sys.argv) == 4 and sys.argv[2] == "--check":
        rows, slow, fast = factors(sys.argv[1])
        if Path(sys.argv[3]).read_text() != render(rows, slow, fast):
            sys.exit(f"{sys.argv[3]} differs from the factors of the kit's Liberty")
        print(f"MACRO CORNERS PASS: {sys.argv[3]} matches the kit's Liberty")
    else:
        sys.exit(__doc__ or "usage: macro_corners.py LIB_DIR OUT.tcl | LIB_DIR --check FILE")


main()
