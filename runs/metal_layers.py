#!/usr/bin/env python3
# ============================================================================
# metal_layers.py : routing shapes by layer, before and after a metal fix
# ============================================================================
# usage: metal_layers.py START_DEF FINAL_DEF
#
# Reads the NETS and SPECIALNETS sections of two routed DEFs of one level
# and compares, layer by layer, the wire segments, patches and vias of every
# net (a segment is its layer, width and points; a via its name and place).
# Prints, for each layer and via, the shapes in each DEF, the shapes only in
# the start and only in the final, and the nets whose shapes on it changed.
import re
import sys
from collections import Counter, defaultdict


def shapes(path):
    """Counter of (section, layer or via, shape, net) over the routed nets."""
    found = Counter()
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("NETS "):
                    section = "net"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            head = re.match(r"\s*-\s+(\S+)", text)
            if not head:
                sys.exit(f"{path}: unparsed net: {text.strip()[:80]}")
            net = head.group(1)
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
                tokens = part.split()
                if not tokens or tokens[0] in ("+", ";"):
                    continue
                layer = tokens[0]
                body = " ".join(t for t in tokens[1:] if t not in (";", "+"))
                body = body.split(" + ")[0]
                points = re.findall(r"\(\s*[^)]*\)", body)
                via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", body)
                if "RECT" in body:
                    found[(section, layer + " patch", body, net)] += 1
                elif len(points) >= 2:
                    found[(section, layer + " wire", body, net)] += 1
                if via and via.group(1) != "RECT":
                    found[(section, "via " + via.group(1), layer + " " + points[-1], net)] += 1
    if not found:
        sys.exit(f"{path}: no routed nets")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: metal_layers.py START_DEF FINAL_DEF")
    start, final = shapes(sys.argv[1]), shapes(sys.argv[2])
    layers = defaultdict(lambda: [0, 0, 0, 0, set()])
    for key in start.keys() | final.keys():
        section, layer = key[0], key[1]
        row = layers[(section, layer)]
        row[0] += start[key]
        row[1] += final[key]
        gone, new = max(0, start[key] - final[key]), max(0, final[key] - start[key])
        row[2] += gone
        row[3] += new
        if gone or new:
            row[4].add(key[3])
    print(f"{'nets':<8}{'layer or via':<24}{'start':>9}{'final':>9}{'removed':>9}{'added':>7}{'nets':>6}")
    for (section, layer), (before, after, gone, new, nets) in sorted(layers.items()):
        print(f"{section:<8}{layer:<24}{before:>9}{after:>9}{gone:>9}{new:>7}{len(nets):>6}")
    changed = sorted({f"{s} {l}" for (s, l), row in layers.items() if row[2] or row[3]})
    print("changed: " + (", ".join(changed) if changed else "none"))


main()
