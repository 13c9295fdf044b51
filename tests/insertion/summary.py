#!/usr/bin/env python3
"""Insertion summary: the top's registers against the partitions' registers.

usage: summary.py PART_SINKS TOP_SINKS PART_INSERTION LABEL

Each sinks file holds the lines of insertion.tcl (instance, kind, clock,
early, late, and the slew at a partition pin). PART_INSERTION is the
partition view's table of its registers' mean insertion by the slew at its
clock port (flow/abstract.tcl). The partitions' registers are placed at the
top by adding that insertion, at the pin's slew, to each partition clock
pin.
Prints one line a kind, then for each clock of the top's registers the
difference of the late means against the partitions on the same clock,
all of them and each alone; exits 1 on a file without registers or
partition pins.
"""
import re
import sys


def read(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\{[^}]*\}|\S+) (\S+) (\S+) (\S+) (\S+)(?: (\S+))?$", line.strip())
            if not match:
                sys.exit(f"{path}: cannot read the line: {line.strip()}")
            name, kind, clock, early, late, slew = match.groups()
            rows.append((name.strip("{}"), kind, clock, float(early), float(late), float(slew or 0)))
    return rows


def read_table(path):
    table = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 8 or fields[0] != "slew":
                sys.exit(f"{path}: cannot read the line: {line.strip()}")
            table.append((float(fields[1]), float(fields[3]), float(fields[5])))
    if not table:
        sys.exit(f"{path}: no insertion")
    return sorted(table)


def at_slew(table, slew):
    """Early and late insertion at a slew, linear between the table's rows."""
    if slew <= table[0][0]:
        return table[0][2], table[0][1]
    for (s0, l0, e0), (s1, l1, e1) in zip(table, table[1:]):
        if slew <= s1:
            share = (slew - s0) / (s1 - s0)
            return e0 + share * (e1 - e0), l0 + share * (l1 - l0)
    return table[-1][2], table[-1][1]


def stats(values):
    return min(values), sum(values) / len(values), max(values)


def line(label, early, late):
    lo, mean, hi = stats(late)
    spread = stats([l - e for e, l in zip(early, late)])[1]
    return (f"{label:<34} {len(late):>6}  late {lo:7.1f} {mean:7.1f} {hi:7.1f}  "
            f"range {hi - lo:6.1f}  early-late {spread:5.1f}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    part, top, label = read(sys.argv[1]), read(sys.argv[2]), sys.argv[4]
    table = read_table(sys.argv[3])
    part = [row[:5] for row in part]
    internal = [(e, l) for _, kind, _, e, l in part if kind == "register"]
    pins = [(n, c, e, l, slew) for n, kind, c, e, l, slew in top if kind == "partition"]
    top = [row[:5] for row in top]
    if not internal or not pins:
        sys.exit(f"{label}: no partition registers or no partition clock pins")
    print(f"== {label}")
    print(line("partition registers (own clock)", [e for e, _ in internal], [l for _, l in internal]))
    clocks = sorted({c for _, kind, c, _, _ in top if kind == "register"})
    top_late = {}
    for clock in clocks:
        regs = [(e, l) for _, kind, c, e, l in top if kind == "register" and c == clock]
        print(line(f"top registers on {clock}", [e for e, _ in regs], [l for _, l in regs]))
        top_late[clock] = stats([l for _, l in regs])[1]
    for clock in sorted({c for _, kind, c, _, _ in top if kind == "latch"}):
        rows = [(e, l) for _, kind, c, e, l in top if kind == "latch" and c == clock]
        print(line(f"top latches on {clock}", [e for e, _ in rows], [l for _, l in rows]))
    for kind in ("gate", "memory"):
        rows = [(e, l) for _, k, _, e, l in top if k == kind]
        if rows:
            print(line(f"top {kind}s", [e for e, _ in rows], [l for _, l in rows]))
    print(line("partition clock pins", [e for _, _, e, _, _ in pins], [l for _, _, _, l, _ in pins]))
    through = {}
    for name, clock, early, late, slew in pins:
        in_early, in_late = at_slew(table, slew)
        through[name] = (clock, early + in_early, late + in_late)
        print(f"{'  ' + name + ' registers on ' + clock:<34} {'':>6}  late {late + in_late:7.1f}  "
              f"early {early + in_early:7.1f}  (pin slew {slew:.1f}, own insertion {in_late:.1f})")
    for clock in clocks:
        same = {n: l for n, (c, _, l) in through.items() if c == clock}
        if not same:
            print(f"top registers on {clock}: no partition on this clock")
            continue
        mean = sum(same.values()) / len(same)
        each = "  ".join(f"{n} {top_late[clock] - l:+.1f}" for n, l in sorted(same.items()))
        print(f"top registers on {clock} minus partition registers, late means: "
              f"{top_late[clock] - mean:+.1f} ps ({each})")


if __name__ == "__main__":
    main()
