#!/usr/bin/env python3
"""Flat timing results"""

import argparse
import csv
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
COLUMNS = ["figure", "value", "limit", "result", "note", "start", "end", "corner", "stage", "parasitics"]


def say(message):
    print(f"flat_results: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="one table of the flat timing figures at both corners")
    parser.add_argument("--flat", required=True, help="folder with one subfolder of flat timing results per corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="flat-timing-result", help="the make target that writes --out")
    parser.add_argument("--note", default="", help="a line on the inputs, printed under the table")
    arguments = parser.parse_args()

    # read each corner's figures
    failures, figures, clock_tables, inputs = [], {}, {}, set()
    for corner in CORNERS:
        path = Path(arguments.flat) / corner / "figures.tsv"
        if not path.exists():
            failures.append(f"no figures at {corner}: {path} is missing")
            continue
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows or list(rows[0].keys()) != COLUMNS:
            failures.append(f"{path} has no figures or other columns than {COLUMNS}")
            continue
        for row in rows:
            figures.setdefault(row["figure"], {})[corner] = row
            inputs.add(f"{row['stage']} layouts, {row['parasitics']} parasitics")
            if row["result"] == "FAIL":
                failures.append(f"{row['figure']} at {corner}: {row['value']} ({row['limit']}) {row['note']}".rstrip())
        table = Path(arguments.flat) / corner / "cclk.txt"
        if table.exists():
            clock_tables[corner] = table.read_text().rstrip().splitlines()
        else:
            failures.append(f"no cclk table at {corner}: {table} is missing")
    say(f"{len(figures)} figures at {len(CORNERS)} corners")

    lines = [f"Written by scripts/flat_results.py (make {arguments.target}) from scripts/flat_timing.tcl.", ""]
    header = f"{'figure':<30} {'SS':>8} {'FF':>8}  {'limit':<8} {'SS':<6} {'FF':<6}  worst path at SS, and at FF where it differs"
    lines += ["Worst slack of each group of paths in ps, the whole hierarchy timed flat", "", header, "-" * len(header)]
    for name, found in figures.items():
        slow, fast = found.get("slow", {}), found.get("fast", {})
        limit = (slow or fast).get("limit", "")
        paths = []
        for corner, row in (("SS", slow), ("FF", fast)):
            if row.get("start"):
                path = f"{row['start']} to {row['end']}"
                if not paths or path != paths[0][1]:
                    paths.append((corner, path))
        path_text = "; ".join(f"{corner}: {path}" for corner, path in paths) or slow.get("note", "") or fast.get("note", "")
        lines.append(f"{name:<30} {slow.get('value', '-'):>8} {fast.get('value', '-'):>8}  {limit:<8} "
                     f"{slow.get('result', '-'):<6} {fast.get('result', '-'):<6}  {path_text}")
        for corner in CORNERS:
            if corner not in found and figures:
                failures.append(f"{name}: not measured at {corner}")

    for corner, table in clock_tables.items():
        lines += ["", f"cclk at its registers, {CORNERS[corner]}, in ps", ""] + table
    lines += ["", "Setup is judged at SS and hold at both corners. Inputs: " + ("; ".join(sorted(inputs)) or "none") + "."]
    if arguments.note:
        lines.append(arguments.note)
    lines += [f"FAIL {failure}" for failure in failures]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        say(f"FAIL {len(failures)} failures")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
