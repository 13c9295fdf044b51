#!/usr/bin/env python3
# ============================================================================
# macro_paths.py : memory macro path classes from the sign-off command's paths
# ============================================================================
# usage: macro_paths.py SIGNOFF_OUT LEVEL [MODE]
#
# Reads timing/MODE/SS/sta.tsv (setup) and timing/MODE/FF/sta.tsv (hold) in
# a sign-off output folder (build/signoff/LEVEL by default), which hold each
# endpoint's worst slack and the startpoint of that path, and prints for
# each class of macro path the number of endpoints, the worst setup slack
# at SS and the worst hold slack at FF, with the path that sets each.
#
# A class is named by its endpoints. Where a class's endpoints are also
# reached from other startpoints (the operand, descriptor and walker
# registers), the figure is that endpoint's worst path, which bounds the
# macro's path from below; the column 'from macro' tells whether the worst
# path starts at a macro pin, and the worst slack (and number) of the
# class's endpoints whose worst path starts at a macro follows. Exits 1 when a file is missing or a class
# finds no endpoint.
import re
import sys
from pathlib import Path

CLASSES = {
    "gemv_part": [
        ("address and control into the banks", r"u_macro/(addr_in|ce_in|we_in)"),
        ("write data into the banks", r"u_macro/wd_in"),
        ("bank reads into the operand registers", r"^u_operand_stage\.operand_weights\[.*/D$"),
        ("BIST compares", r"^u_mbist\.fail\[.*/D$"),
    ],
    "gemv_engine": [
        ("address and control into the vector and index memories", r"u_macro/(addr_in|ce_in|we_in)"),
        ("write data into the vector and index memories", r"u_macro/wd_in"),
        ("vector-buffer reads into the descriptors' x", r"\.u_descriptor\.slice_x\[.*/D$"),
        ("index reads into the walkers", r"\.u_walker\.word\[.*/D$"),
        ("BIST compares", r"\.u_bist\.fail.*/D$"),
    ],
}


def read(path, check):
    if not path.exists():
        sys.exit(f"missing {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7 and fields[2] == check:
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no {check} slack lines")
    return rows


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: macro_paths.py SIGNOFF_OUT LEVEL [MODE]")
    out, level = Path(sys.argv[1]), sys.argv[2]
    mode = sys.argv[3] if len(sys.argv) == 4 else "func"
    setup = read(out / "timing" / mode / "SS" / "sta.tsv", "setup")
    hold = read(out / "timing" / mode / "FF" / "sta.tsv", "hold")
    print(f"{level} {mode}: worst slack in ps by macro path class ({out})")
    print(f"{'class':<58}{'ends':>5}{'setup SS':>10}{'hold FF':>9}  from macro (setup, hold)")
    missing = False
    for name, pattern in CLASSES[level]:
        found = []
        for rows in (setup, hold):
            chosen = [row for row in rows if re.search(pattern, row[1])]
            found.append(min(chosen) if chosen else None)
        ends = len([row for row in setup if re.search(pattern, row[1])])
        if not ends or None in found:
            print(f"{name:<58} no endpoint found")
            missing = True
            continue
        macro = ["yes" if "u_macro/" in row[2] or "u_macro/" in row[1] else "no" for row in found]
        # Worst among the endpoints whose worst path does start at a macro
        started = []
        for rows in (setup, hold):
            chosen = [row for row in rows if re.search(pattern, row[1]) and "u_macro/" in row[2]]
            started.append(f"{min(chosen)[0]:.1f} ({len(chosen)})" if chosen else "-")
        print(f"{name:<58}{ends:>5}{found[0][0]:>10.1f}{found[1][0]:>9.1f}  {macro[0]}, {macro[1]}"
              + ("" if "u_macro/" in pattern else f"; ends whose worst path starts at a macro: {started[0]}, {started[1]}"))
        print(f"{'':<4}setup: {found[0][2]} -> {found[0][1]}")
        print(f"{'':<4}hold:  {found[1][2]} -> {found[1][1]}")
    if missing:
        sys.exit(1)


main()
