#!/usr/bin/env python3
# ============================================================================
# bench_chains.py : chains that the sign-off bench runs see, from the flow's
# ============================================================================
"""Write the chain definitions of a level's gate-level bench runs.

Both levels are simulated in the top's bench, and each level's gate-level
runs mix netlists and RTL, so their chains differ from the level's own chain
file (flow/scan_chains.tcl):

part   The partition's runs take every copy of gemv_part from its netlist,
       inside the top's RTL. Each chain runs from scan_in through u_part0 on
       test_clk0 to u_part3 on test_clk3, with the top's RTL lockup latches
       between them. It holds four times the partition chain's flops, and
       inverts when an odd number of copies invert.
top    The top's runs take the top from its netlist and the partitions from
       their RTL, which passes scan_in straight to scan_out. Each chain holds
       the top's own segments and lockup latches alone, and inverts as they
       do.

Usage:
    bench_chains.py part PARTITION_CHAINS OUTPUT
    bench_chains.py top TOP_CHAINS PARTITION_CHAINS OUTPUT

A line that cannot be read, a chain given twice or missing, or a partition
segment that matches no partition chain stops the script.
"""

import sys

COPIES = 4
HEADER = [
    "# chain    CHAIN  SCAN_IN  SCAN_OUT  LENGTH  INVERT",
    "# segment  CHAIN  LEVEL  INSTANCE  PHASE  LENGTH  FIRST  LAST",
    "# lockup   CHAIN  INSTANCE  PHASE",
]


def read_chains(path, level):
    """Return {chain: {pins, length, invert, records}} of a chain file."""
    chains = {}
    found = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            where = f"{path}:{number}"
            if kind == "level" and len(fields) == 2:
                found = fields[1]
                continue
            if kind not in ("chain", "segment", "lockup"):
                sys.exit(f"{where}: cannot read the line: {line.strip()}")
            if kind == "chain" and len(fields) == 6 and fields[5] in ("0", "1"):
                index = int(fields[1])
                if index in chains:
                    sys.exit(f"{where}: chain {index} given twice")
                chains[index] = {"pins": (fields[2], fields[3]), "length": int(fields[4]),
                                 "invert": int(fields[5]), "records": []}
            elif kind == "segment" and len(fields) == 8:
                index = int(fields[1])
                if index not in chains:
                    sys.exit(f"{where}: segment of an undefined chain {index}")
                chains[index]["records"].append(
                    {"kind": kind, "level": fields[2], "instance": fields[3], "phase": fields[4],
                     "length": int(fields[5]), "first": fields[6], "last": fields[7]})
            elif kind == "lockup" and len(fields) == 4:
                index = int(fields[1])
                if index not in chains:
                    sys.exit(f"{where}: lockup latch of an undefined chain {index}")
                chains[index]["records"].append(
                    {"kind": kind, "instance": fields[2], "phase": fields[3]})
            else:
                sys.exit(f"{where}: cannot read the line: {line.strip()}")
    if found != level:
        sys.exit(f"{path}: level is {found}, not {level}")
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    for index, chain in chains.items():
        total = sum(r["length"] for r in chain["records"] if r["kind"] == "segment")
        if total != chain["length"]:
            sys.exit(f"{path}: chain {index} has {total} flops in its segments, not {chain['length']}")
    return chains


def chain_line(index, length, invert):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    return f"chain    {index:2d}  {scan_in:<12} {scan_out:<12} {length:6d}  {invert}"


def segment_line(index, level, instance, phase, record):
    return (f"segment  {index:2d}  {level:<12} {instance:<8} {phase:<10} {record['length']:6d}  "
            f"{record['first']} {record['last']}")


def part_bench(part):
    lines = [
        "# The top's RTL with each of its four partitions taken from the",
        "# partition's netlist; the top's RTL lockup latches hold no flop.",
        *HEADER,
        "level gemv_engine",
    ]
    for index in sorted(part):
        chain = part[index]
        lines.append(chain_line(index, COPIES * chain["length"], (COPIES * chain["invert"]) % 2))
        segment = chain["records"][0]
        for copy in range(COPIES):
            lines.append(segment_line(index, "gemv_part", f"u_part{copy}", f"test_clk{copy}", segment))
    return lines


def top_bench(top, part):
    inversion = {(c["records"][0]["first"], c["records"][0]["last"]): c["invert"]
                 for c in part.values() if len(c["records"]) == 1}
    lines = [
        "# The top's netlist with its four partitions taken from their RTL,",
        "# which passes scan_in to scan_out: the top's own flops and latches.",
        *HEADER,
        "level gemv_engine",
    ]
    for index in sorted(top):
        chain = top[index]
        own = []
        invert = chain["invert"]
        for record in chain["records"]:
            if record["kind"] == "segment" and record["level"] == "gemv_part":
                key = (record["first"], record["last"])
                if key not in inversion:
                    sys.exit(f"chain {index}: partition segment {key} matches no partition chain")
                invert ^= inversion[key]
            else:
                own.append(record)
        length = sum(r["length"] for r in own if r["kind"] == "segment")
        lines.append(chain_line(index, length, invert))
        for record in own:
            if record["kind"] == "segment":
                lines.append(segment_line(index, record["level"], record["instance"], record["phase"], record))
            else:
                lines.append(f"lockup   {index:2d}  {record['instance']:<44} {record['phase']}")
    return lines


def main():
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == "part":
        sources = args[1:2]
        lines = part_bench(read_chains(args[1], "gemv_part"))
    elif len(args) == 4 and args[0] == "top":
        sources = args[1:3]
        lines = top_bench(read_chains(args[1], "gemv_engine"), read_chains(args[2], "gemv_part"))
    else:
        sys.exit(__doc__)
    output = args[-1]
    head = [f"# {output.rsplit('/', 1)[-1]} : chains of the {args[0]} level's gate-level bench runs",
            f"# Generated by flow/bench_chains.py from {' and '.join(sources)}."]
    with open(output, "w") as handle:
        handle.write("\n".join(head + lines) + "\n")


if __name__ == "__main__":
    main()
