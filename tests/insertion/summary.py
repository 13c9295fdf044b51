#!/usr/bin/env python3
"""Insertion summary: the top's registers against the partitions' registers.

usage: summary.py PART_SINKS TOP_SINKS LABEL

Each file holds the lines of insertion.tcl (instance, kind, clock, early,
late). The partitions' registers are placed at the top by adding the mean
internal insertion of the partition's registers to each partition clock pin.
Prints one line a kind and the difference of the means; exits 1 on a file
without registers or partition pins.
"""
import re
import sys


def read(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\{[^}]*\}|\S+) (\S+) (\S+) (\S+) (\S+)$", line.strip())
            if not match:
                sys.exit(f"{path}: cannot read the line: {line.strip()}")
            name, kind, clock, early, late = match.groups()
            rows.append((name.strip("{}"), kind, clock, float(early), float(late)))
    return rows


def stats(values):
    return min(values), sum(values) / len(values), max(values)


def line(label, early, late):
    lo, mean, hi = stats(late)
    spread = stats([l - e for e, l in zip(early, late)])[1]
    return (f"{label:<34} {len(late):>6}  late {lo:7.1f} {mean:7.1f} {hi:7.1f}  "
            f"range {hi - lo:6.1f}  early-late {spread:5.1f}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    part, top, label = read(sys.argv[1]), read(sys.argv[2]), sys.argv[3]
    internal = [(e, l) for _, kind, _, e, l in part if kind == "register"]
    pins = [(n, e, l) for n, kind, _, e, l in top if kind == "partition"]
    if not internal or not pins:
        sys.exit(f"{label}: no partition registers or no partition clock pins")
    in_early = stats([e for e, _ in internal])[1]
    in_late = stats([l for _, l in internal])[1]
    print(f"== {label}")
    print(line("partition registers (own clock)", [e for e, _ in internal], [l for _, l in internal]))
    clocks = sorted({c for _, kind, c, _, _ in top if kind == "register"})
    top_late = {}
    for clock in clocks:
        regs = [(e, l) for _, kind, c, e, l in top if kind == "register" and c == clock]
        print(line(f"top registers on {clock}", [e for e, _ in regs], [l for _, l in regs]))
        top_late[clock] = stats([l for _, l in regs])[1]
    for kind in ("gate", "memory"):
        rows = [(e, l) for _, k, _, e, l in top if k == kind]
        if rows:
            print(line(f"top {kind}s", [e for e, _ in rows], [l for _, l in rows]))
    print(line("partition clock pins", [e for _, e, _ in pins], [l for _, _, l in pins]))
    through = [(e + in_early, l + in_late) for _, e, l in pins]
    print(line("partition registers through pins", [e for e, _ in through], [l for _, l in through]))
    part_mean = stats([l for _, l in through])[1]
    pin_clocks = sorted({c for _, kind, c, _, _ in top if kind == "partition"})
    for clock in clocks:
        print(f"top registers on {clock} minus partition registers, late means: "
              f"{top_late[clock] - part_mean:+.1f} ps (partition pins on {' '.join(pin_clocks)})")


if __name__ == "__main__":
    main()
