#!/usr/bin/env python3
# ============================================================================
# instance_count.py : placed instances of both levels and flattened
# ============================================================================
import re
import sys

PARTITIONS = 4


def classify(master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("fakeram"):
        return "memories"
    if master == "gemv_part":
        return "partitions"
    return "cells"


def count(path):
    totals = {"cells": 0, "memories": 0, "partitions": 0, "taps": 0, "fill": 0, "hold": 0, "spares": 0}
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    kind = classify(match.group(2))
                    totals[kind] += 1
                    if kind == "cells" and re.match(r"(mend_)?hold\d*", match.group(1)):
                        totals["hold"] += 1
                    if kind == "cells" and re.match(r"spare_c\d+_", match.group(1)):
                        totals["spares"] += 1
    found = sum(totals.values()) - totals["hold"] - totals["spares"]
    if declared is None or found != declared:
        sys.exit(f"{path}: read {found} components, the DEF declares {declared}")
    return totals


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: instance_count.py PARTITION_DEF TOP_DEF")
    part = count(sys.argv[1])
    top = count(sys.argv[2])
    if top["partitions"] != PARTITIONS:
        sys.exit(f"{sys.argv[2]}: {top['partitions']} partitions, expected {PARTITIONS}")
    flat = {key: top[key] + PARTITIONS * part[key] for key in part if key != "partitions"}
    print(f"{'level':<22}{'cells':>9}{'of them hold':>14}{'spares':>8}{'memories':>10}{'taps':>8}{'fill':>9}")
    for name, totals in (("gemv_part", part), ("gemv_engine (own)", top), ("flattened", flat)):
        print(f"{name:<22}{totals['cells']:>9}{totals['hold']:>14}{totals['spares']:>8}{totals['memories']:>10}{totals['taps']:>8}"
              f"{totals['fill']:>9}")
    print(f"INSTANCES {flat['cells'] + flat['memories']} (cells and memories, flattened, without taps and fill)")


main()
