#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cells of a routed level, by kind and by region
# ============================================================================
# usage: spare_report.py LEVEL_DEF BOUND_UM [PARTITION_DEF]
#
# Reads the components and nets of a level's DEF. Spares are the instances
# named spare_cNN_KIND_K (flow/spares.tcl); a cluster is one NN, and its
# place is the mean of its cells' origins. Prints the spares by kind and by
# region (the die cut into a 3 x 3 grid; a cell counts where it stands, a
# cluster where its centre stands), and the largest distance from any
# register of the level (flops and latches, spares aside) to the nearest
# cluster, from cell origins. With PARTITION_DEF, the level is the top:
# the partitions' outlines come from that DEF, and no spare may lie over one.
#
# A spare that a metal fix has wired is used: one of its pins is on a net
# other than its cluster's tie-low net (a flop's clock pin aside). Used
# spares are listed with their nets, and the used flops are counted, since
# they hold state outside the scan chains.
#
# Exits 1 when the level has no spare, when a cluster lacks a kind, when a
# spare is not fixed in place, when a spare that is not used has a pin on
# anything but its cluster's tie-low net or (a flop's clock pin) a clock
# net, when a used spare's output is open or on a tie net, when a spare
# lies over a partition, or when the largest distance exceeds BOUND_UM.
import math
import re
import sys
from collections import Counter, defaultdict

KINDS = {"nand2": 2, "nor2": 2, "inv": 2, "buf": 1, "aoi21": 1, "oai21": 1, "xor2": 1, "dff": 2,
         "tiehi": 1, "tielo": 1}
OUTPUTS = {"Y", "QN", "Q", "H", "L"}
REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL)")
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    buffer = ""
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            buffer += line
            if not line.rstrip().endswith(";"):
                continue
            statement, buffer = buffer, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
                if not match:
                    sys.exit(f"{path}: unparsed component: {statement.strip()[:80]}")
                name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
                components[name] = (master, place.group(1) if place else "UNPLACED",
                                    (int(place.group(2)), int(place.group(3))) if place else None)
            elif section == "nets":
                head = statement.split("+", 1)[0]
                match = re.match(r"\s*-\s+(\S+)", head)
                if not match:
                    sys.exit(f"{path}: unparsed net: {statement.strip()[:80]}")
                pins = [(unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                nets[unescape(match.group(1))] = pins
    if units is None or die is None or not components:
        sys.exit(f"{path}: no units, die area or components")
    return units, die, components, nets


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: spare_report.py LEVEL_DEF BOUND_UM [PARTITION_DEF]")
    units, die, components, nets = read_def(sys.argv[1])
    bound = float(sys.argv[2])
    failures = []

    # Partitions' outlines at the top
    blocks = []
    if len(sys.argv) == 4:
        part_units, part_die, _, _ = read_def(sys.argv[3])
        width = (part_die[2] - part_die[0]) * units // part_units
        height = (part_die[3] - part_die[1]) * units // part_units
        for name, (master, status, place) in components.items():
            if master == "gemv_part":
                blocks.append((name, place[0], place[1], place[0] + width, place[1] + height))
        if not blocks:
            failures.append("no partition found at the top")

    spares = {}
    clusters = defaultdict(Counter)
    for name, (master, status, place) in components.items():
        match = SPARE.match(name)
        if name.startswith("spare") and not match:
            failures.append(f"{name}: a spare's name outside the pattern spare_cNN_KIND_K")
        if not match:
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        spares[name] = (cluster, kind, master, status, place)
        clusters[cluster][kind] += 1
        if status not in ("FIXED", "FIRM"):
            failures.append(f"{name}: {status}, not fixed in place")
        if kind not in KINDS:
            failures.append(f"{name}: unknown kind {kind}")
    if not spares:
        sys.exit(f"SPARES FAIL: {sys.argv[1]} holds no spare cell")
    for cluster, kinds in sorted(clusters.items()):
        for kind, count in KINDS.items():
            if kinds[kind] != count:
                failures.append(f"cluster {cluster:02d}: {kinds[kind]} of kind {kind}, expected {count}")

    # Used spares: a pin on a net other than the cluster's tie net
    joined = defaultdict(dict)
    for net, pins in nets.items():
        tie = re.match(r"^spare_c(\d+)_lo$", net)
        for inst, pin in pins:
            if inst in spares:
                joined[inst][pin] = net
    used = {}
    for inst, pins in joined.items():
        cluster, kind = spares[inst][0], spares[inst][1]
        tie_net = f"spare_c{cluster:02d}_lo"
        logic = {pin: net for pin, net in pins.items() if net != tie_net and not (kind == "dff" and pin == "CLK")}
        if logic and kind not in ("tielo", "tiehi"):
            used[inst] = pins
            outputs = [pin for pin in pins if pin in OUTPUTS]
            if not outputs or any(pins[pin] == tie_net for pin in outputs):
                failures.append(f"{inst}: wired to logic with its output open or on the tie net")
    for inst in spares:
        if inst in used:
            continue
        cluster, kind = spares[inst][0], spares[inst][1]
        if kind in ("dff", "nand2", "nor2", "inv", "buf", "aoi21", "oai21", "xor2") and not any(
                pin not in OUTPUTS for pin in joined.get(inst, {})):
            failures.append(f"{inst}: no input on a net")

    # Connections of the spares not used: tie-low net of the cluster, or a
    # clock net at a spare flop's CLK
    for net, pins in nets.items():
        touched = [(inst, pin) for inst, pin in pins if inst in spares and inst not in used]
        if not touched:
            continue
        tie = re.match(r"^spare_c(\d+)_lo$", net)
        for inst, pin in touched:
            cluster, kind = spares[inst][0], spares[inst][1]
            if tie and int(tie.group(1)) == cluster:
                if pin in OUTPUTS and kind != "tielo":
                    failures.append(f"{inst}/{pin}: an output on the tie net {net}")
                continue
            if kind == "dff" and pin == "CLK":
                continue
            failures.append(f"{inst}/{pin}: on net {net}, which is not its cluster's tie net")
        if tie:
            others = [inst for inst, _ in pins
                      if inst not in used and (inst not in spares or spares[inst][0] != int(tie.group(1)))]
            if others:
                failures.append(f"tie net {net} reaches {others[:3]}")
        else:
            clock_loads = [inst for inst, pin in touched]
            if len(clock_loads) != len(touched):
                failures.append(f"net {net} joins spares")

    # Places
    def um(value):
        return value / units

    places = {}
    for cluster in clusters:
        points = [spares[n][4] for n in spares if spares[n][0] == cluster and spares[n][4]]
        places[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name, (cluster, kind, master, status, place) in spares.items():
        for block, x0, y0, x1, y1 in blocks:
            if place and x0 <= place[0] < x1 and y0 <= place[1] < y1:
                failures.append(f"{name} lies over partition {block}")

    # Regions: the die in a 3 x 3 grid
    names = [["SW", "S", "SE"], ["W", "C", "E"], ["NW", "N", "NE"]]
    def region(x, y):
        col = min(2, int(3 * (x - die[0]) // (die[2] - die[0])))
        row = min(2, int(3 * (y - die[1]) // (die[3] - die[1])))
        return names[row][col]

    regions = defaultdict(Counter)
    for name, (cluster, kind, master, status, place) in spares.items():
        regions[region(*place)][kind] += 1
    cluster_regions = Counter(region(*places[cluster]) for cluster in places)

    # Distance from each register to the nearest cluster
    worst = (0.0, None)
    registers = 0
    for name, (master, status, place) in components.items():
        if name in spares or not REGISTER.match(master) or place is None:
            continue
        registers += 1
        distance = min(math.hypot(place[0] - cx, place[1] - cy) for cx, cy in places.values())
        if distance > worst[0]:
            worst = (distance, name)

    kinds = Counter()
    masters = {}
    for cluster, kind, master, status, place in spares.values():
        kinds[kind] += 1
        masters[kind] = master
    print(f"{sys.argv[1]}: {len(spares)} spare cells in {len(clusters)} clusters, "
          f"{registers} registers, {len(components)} components")
    print(f"{'kind':<8}{'master':<24}{'count':>6}")
    for kind in KINDS:
        print(f"{kind:<8}{masters.get(kind, '-'):<24}{kinds[kind]:>6}")
    print(f"{'region':<8}{'spares':>7}{'clusters':>10}")
    for row in reversed(names):
        for area in row:
            count = sum(regions[area].values())
            print(f"{area:<8}{count:>7}{cluster_regions[area]:>10}")
    if used:
        flops = sorted(inst for inst in used if spares[inst][1] == "dff")
        print(f"used by a metal fix: {len(used)} spares, {len(flops)} of them flops, which hold state "
              f"outside the scan chains")
        for inst in sorted(used, key=lambda name: (spares[name][0], name)):
            nets_of = ", ".join(f"{pin}={net}" for pin, net in sorted(used[inst].items()))
            print(f"  {inst:<22}{spares[inst][1]:<7}{nets_of}")
    else:
        print("used by a metal fix: none")
    print(f"largest register-to-cluster distance {um(worst[0]):.1f} um ({worst[1]}), bound {bound:g} um")
    if um(worst[0]) > bound:
        failures.append(f"register {worst[1]} lies {um(worst[0]):.1f} um from the nearest cluster, over {bound:g} um")
    for failure in failures[:20]:
        print(f"fail: {failure}")
    if failures:
        sys.exit(f"SPARES FAIL: {len(failures)} findings")
    print(f"SPARES PASS: {len(spares)} cells in {len(clusters)} clusters, {len(spares) - len(used)} free, "
          f"every register within {um(worst[0]):.1f} um of one")


main()
