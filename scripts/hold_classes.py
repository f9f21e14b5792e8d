#!/usr/bin/env python3
"""Hold buffers of a routed level by class.

Reads the buffer table that scripts/hold_buffers.tcl writes (the worst hold path through each hold
buffer) and counts the buffers by the kind of path they sit on. A row that can't be classed, a missing
column or an empty table fails the run.

    hold_classes.py --buffers OUT.buffers.tsv --summary OUT.summary.txt [--expect N]
"""

import argparse
import collections
import re
import sys

CLASSES = [
    "scan chain, register to the next scan input",
    "scan chain, from a scan_in port",
    "scan chain, into a partition's scan_in pin",
    "scan_en tree",
    "ingress inputs (ing_data, ing_sysref)",
    "other input ports",
    "output ports",
    "functional, register or pin to register",
    "untimed, other",
]


def classify(row):
    start, end, kind = row["start"], row["end"], row["kind"]
    if kind.startswith("untimed"):
        return "scan_en tree" if "scan_enable" in kind else "untimed, other"
    if kind == "scan_enable":
        return "scan_en tree"
    end_pin = end.rsplit("/", 1)[-1]
    if "/" in end and end_pin.startswith("scan_in"):
        return "scan chain, into a partition's scan_in pin"
    if kind == "scan_in":
        if "/" not in start and start.startswith("scan_in"):
            return "scan chain, from a scan_in port"
        return "scan chain, register to the next scan input"
    if "/" not in start:
        if start.startswith("ing_"):
            return "ingress inputs (ing_data, ing_sysref)"
        return "other input ports"
    if "/" not in end:
        return "output ports"
    if kind in ("data", "gate_enable", "other"):
        return "functional, register or pin to register"
    raise ValueError(f"no class for {row['buffer']}: {start} -> {end} ({kind})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--buffers", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--expect", type=int, help="hold buffers that the database holds")
    args = parser.parse_args()

    with open(args.buffers) as handle:
        lines = handle.read().splitlines()
    if not lines:
        sys.exit(f"hold_classes: FAIL {args.buffers} is empty")
    header = lines[0].split("\t")
    needed = ["buffer", "cell", "start", "end", "kind", "slack_ps", "path_buffers", "buffer_delay_ps"]
    missing = [name for name in needed if name not in header]
    if missing:
        sys.exit(f"hold_classes: FAIL {args.buffers} lacks the columns {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"hold_classes: FAIL line {number} of {args.buffers} has {len(fields)} fields")
        rows.append(dict(zip(header, fields)))

    summary = {}
    with open(args.summary) as handle:
        for line in handle:
            parts = line.split(None, 1)
            if len(parts) == 2:
                summary[parts[0]] = parts[1].strip()
    if "hold_buffers" not in summary:
        sys.exit(f"hold_classes: FAIL {args.summary} gives no hold_buffers")
    total = int(summary["hold_buffers"])
    if total != len(rows):
        sys.exit(f"hold_classes: FAIL the table has {len(rows)} rows for {total} hold buffers")
    if args.expect is not None and args.expect != total:
        sys.exit(f"hold_classes: FAIL {total} hold buffers read, {args.expect} expected")

    counts = collections.Counter()
    cells = collections.Counter()
    try:
        for row in rows:
            counts[classify(row)] += 1
            cells[re.sub(r"_ASAP7_75t_\w+$", "", row["cell"])] += 1
    except ValueError as error:
        sys.exit(f"hold_classes: FAIL {error}")

    print(f"hold_classes: {summary.get('label', '')}")
    print(f"{'class':48} {'buffers':>8}")
    for name in CLASSES:
        print(f"{name:48} {counts[name]:8d}")
    print(f"{'in all':48} {total:8d}")
    print("cells: " + ", ".join(f"{name} {count}" for name, count in sorted(cells.items())))
    print(f"hold_wns_ps {summary.get('hold_wns_ps', 'unknown')}")


if __name__ == "__main__":
    main()
