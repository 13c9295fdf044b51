#!/usr/bin/env python3
# ============================================================================
# fix_paths.py : slack at the registers of a metal fix, before and after
# ============================================================================
# usage: fix_paths.py PATHS_REPORT [SCENE ...]
#
# Reads 8_metal.paths.rpt of the metal-fix stage: for release 1.2 and then
# for the fix, each scene's endpoint lines (report_checks -format end) at
# the registers that the fix feeds, scene by scene in the stage's order and
# register by register in a fixed order. SCENE names that order (default:
# slow fast shift_slow shift_fast capture_slow capture_fast). Prints, for
# each mode, the worst setup slack at the slow corner and the worst hold
# slack at the fast corner of each register, before and after, in ps.
# Exits 1 on an unparsed line or when a section or scene is missing.
import re
import sys

ENDPOINT = re.compile(r"^(\S+)/D \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(min_delay/hold|max_delay/setup) group (.+)$")


def read(path, scenes):
    sections = {}
    current = None
    check = None
    with open(path) as report:
        for line in report:
            line = line.rstrip()
            if line.startswith("==== "):
                current = []
                sections[line[5:]] = current
                continue
            group = GROUP.match(line)
            if group:
                check = "hold" if group.group(1).startswith("min") else "setup"
                continue
            endpoint = ENDPOINT.match(line)
            if endpoint:
                if current is None or check is None:
                    sys.exit(f"{path}: endpoint before a section or group: {line}")
                current.append((endpoint.group(1), check, float(endpoint.group(4))))
                continue
            if line and not line.startswith(("Endpoint", "---", " ")):
                sys.exit(f"{path}: unparsed line: {line}")
    # Scene of each line: the register order restarts with each scene
    result = {}
    for name, lines in sections.items():
        first = lines[0][0] if lines else None
        scene = -1
        previous = None
        table = {}
        for register, check, slack in lines:
            if register == first and previous != first:
                scene += 1
            previous = register
            if scene >= len(scenes):
                sys.exit(f"{path}: more scenes than {scenes} in section {name}")
            key = (scenes[scene], register, check)
            table[key] = min(slack, table.get(key, slack))
        if scene != len(scenes) - 1:
            sys.exit(f"{path}: section {name} holds {scene + 1} scenes, expected {len(scenes)}")
        result[name] = table
    if len(result) != 2:
        sys.exit(f"{path}: expected two sections, found {list(result)}")
    return result


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: fix_paths.py PATHS_REPORT [SCENE ...]")
    scenes = sys.argv[2:] or ["slow", "fast", "shift_slow", "shift_fast", "capture_slow", "capture_fast"]
    before, after = read(sys.argv[1], scenes).values()
    registers = []
    for _, register, _ in list(before) + list(after):
        if register not in registers:
            registers.append(register)
    rows = []
    for mode, slow, fast in (("func", "slow", "fast"), ("shift", "shift_slow", "shift_fast"),
                             ("capture", "capture_slow", "capture_fast")):
        for register in registers:
            cells = []
            for table in (before, after):
                setup = table.get((slow, register, "setup"))
                hold = table.get((fast, register, "hold"))
                cells += ["-" if setup is None else f"{setup:+.1f}", "-" if hold is None else f"{hold:+.1f}"]
            name = register.split("$")[0]
            rows.append((mode, name, *cells))
    widths = [max(len(str(row[i])) for row in rows + [("Mode", "Register", "Setup SS", "Hold FF", "Setup SS", "Hold FF")])
              for i in range(6)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("Mode", "Register", "Setup SS", "Hold FF", "Setup SS", "Hold FF"), widths)))
    print("  ".join(h.ljust(w) for h, w in zip(("", "", "1.2", "1.2", "1.3", "1.3"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


main()
