#!/usr/bin/env python3
"""Clock region table"""

import argparse
import csv
import sys
from pathlib import Path

ORDER = ["port bank", "trim codes", "correlation bank", "partition logic", "write side", "top logic",
         "learning engine", "accumulator SRAMs", "dclk, every sink", "dclk, port registers",
         "cclk, every sink", "cclk, port registers", "write side, from the partition pin"]


def say(message):
    print(f"region_table: {message}", flush=True)


def number(text):
    return None if text in ("", "-") else float(text)


def main():
    parser = argparse.ArgumentParser(description="clock region table from the level and flat measurements")
    parser.add_argument("--measurements", nargs="+", required=True, help="TSV files, one per level or flat run and corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", default="", help="a line on the inputs, printed under the table")
    arguments = parser.parse_args()

    rows, failures = [], []
    for path in arguments.measurements:
        if not Path(path).exists():
            failures.append(f"no measurement {path}")
            continue
        with open(path) as handle:
            found = list(csv.DictReader(handle, delimiter="\t"))
        if not found:
            failures.append(f"no rows in {path}")
        rows += found
    say(f"{len(rows)} rows from {len(arguments.measurements)} measurements")

    lines = []
    header = f"{'region':<36} {'level':<12} {'clock':<6} {'corner':<6} {'sinks':>6} {'insertion ps':>13} {'skew ps':>8} {'off mean ps':>12}  result"
    lines += [header, "-" * len(header)]
    rows.sort(key=lambda row: (ORDER.index(row["region"]) if row["region"] in ORDER else len(ORDER), row["corner"]))
    for row in rows:
        insertion, skew, deviation = number(row["insertion_ps"]), number(row["skew_ps"]), number(row["deviation_ps"])
        limits = [number(row["insertion_limit_ps"]), number(row["skew_limit_ps"]), number(row["deviation_limit_ps"])]
        problems = []
        if int(row["sinks"]) == 0:
            problems.append(row["note"] or "no sinks")
        for name, value, limit in (("insertion", insertion, limits[0]), ("skew", skew, limits[1]), ("distance from the mean", deviation, limits[2])):
            if limit is not None and value is not None and value > limit:
                problems.append(f"{name} {value:.1f} ps over {limit:.0f}")
        if row["stage"] == "placed":
            problems.append("ideal clocks, no tree to measure")
        verdict = "pass" if not problems else "FAIL"

        def cell(value, limit):
            return "-" if value is None else f"{value:.1f}/{limit:.0f}" if limit is not None else f"{value:.1f}"

        lines.append(f"{row['region']:<36} {row['level']:<12} {row['clock']:<6} {row['corner']:<6} {int(row['sinks']):>6} "
                     f"{cell(insertion, limits[0]):>13} {cell(skew, limits[1]):>8} {cell(deviation, limits[2]):>12}  {verdict}")
        failures += [f"{row['region']} at {row['corner']}: {problem}" for problem in problems]
    stages = sorted({f"{row['level']} {row['stage']}" for row in rows})
    lines.append("")
    lines.append("Limits follow each figure after the slash. Insertion is the latest arrival at a sink and skew the spread of")
    lines.append("the sinks' midpoint latencies, derates included. Stages: " + ", ".join(stages) + ".")
    if arguments.note:
        lines.append(arguments.note)
    lines += [f"FAIL {failure}" for failure in failures]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        say(f"FAIL {len(failures)} failures")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
