#!/usr/bin/env python3
"""Clock region table"""

import argparse
import csv
import sys
from pathlib import Path

# regions of the specification's table, in its order
REGIONS = ["port bank", "trim codes", "correlation bank", "partition logic", "all dclk sinks", "dclk port registers",
           "write side", "top logic", "learning engine", "accumulator SRAMs", "all cclk sinks", "cclk port registers"]
EXTRA = ["write side, from the partition pin"]
CORNERS = {"slow": "SS", "fast": "FF"}


def say(message):
    print(f"region_table: {message}", flush=True)


def number(text):
    return None if text in (None, "", "-") else float(text)


def show(value, width=0):
    text = "-" if value is None else f"{value:.1f}"
    return f"{text:>{width}}"


def read(paths, failures):
    rows = []
    for path in paths:
        if not Path(path).exists():
            failures.append(f"no measurement {path}")
            continue
        with open(path) as handle:
            found = list(csv.DictReader(handle, delimiter="\t"))
        if not found:
            failures.append(f"no rows in {path}")
        for row in found:
            if row.get("kind") is None or row.get("corner") not in CORNERS:
                failures.append(f"unreadable row in {path}: {dict(row)}")
                continue
            rows.append(row)
    return rows


def judge(row):
    """problems of one measured row"""
    problems = []
    if row["stage"] == "placed":
        problems.append("ideal clocks, no tree to measure")
    if row["kind"] in ("region", "port", "slice", "gate") and int(row["sinks"]) == 0:
        problems.append(row["note"] or "no sinks")
        return problems
    for name, value, limit in (("insertion", row["insertion_ps"], row["insertion_limit_ps"]),
                               ("skew", row["skew_ps"], row["skew_limit_ps"]),
                               ("distance from the mean", row["deviation_ps"], row["deviation_limit_ps"])):
        value, limit = number(value), number(limit)
        if limit is not None and value is not None and value > limit:
            problems.append(f"{name} {value:.1f} ps over {limit:.0f}")
    slack, floor = number(row["slack_ps"]), number(row["slack_limit_ps"])
    if floor is not None:
        if slack is None:
            problems.append(row["note"] or "no enable slack")
        elif slack < floor:
            problems.append(f"enable setup slack {slack:.1f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description="clock region table from the level and flat measurements")
    parser.add_argument("--measurements", nargs="+", required=True, help="TSV files, one per level or flat run and corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="region-table", help="the make target that writes --out")
    parser.add_argument("--note", default="", help="a line on the inputs, printed under the table")
    arguments = parser.parse_args()

    failures = []
    rows = read(arguments.measurements, failures)
    say(f"{len(rows)} rows from {len(arguments.measurements)} measurements")

    # index the rows by kind, region and corner
    table = {}
    for row in rows:
        table.setdefault((row["kind"], row["region"]), {})[row["corner"]] = row
        for problem in judge(row):
            failures.append(f"{row['region']} at {row['corner']}: {problem}")
    required = [("port" if region.endswith("port registers") else "region", region) for region in REGIONS]
    unmeasured = []
    for kind, region in required:
        for corner in CORNERS:
            if corner not in table.get((kind, region), {}):
                unmeasured.append(f"{region} at {corner}: not measured")
    failures += unmeasured
    for (kind, region), found in table.items():
        if (kind, region) in required:
            continue
        for corner in CORNERS:
            if corner not in found and any(row["corner"] == corner for row in rows):
                failures.append(f"{region} at {corner}: not measured")

    def corner_rows(kind, names):
        for name in names:
            found = table.get((kind, name))
            if found:
                yield name, found

    def verdict(found):
        bad = any(judge(row) for row in found.values()) or len(found) < len(CORNERS)
        return "FAIL" if bad else "pass"

    def absent(names):
        found = []
        for name in names:
            corners = [CORNERS[corner] for corner in CORNERS if f"{name} at {corner}: not measured" in unmeasured]
            if corners:
                found.append(f"{name:<36} not measured at {', '.join(corners)}")
        return found

    def first(found):
        return next(iter(found.values()))

    lines = [f"Written by scripts/region_table.py (make {arguments.target}) from the routed layouts.", ""]

    # regions of the specification
    header = (f"{'region':<36} {'level':<12} {'clock':<6} {'sinks':>6} {'SS ins':>7} {'SS skew':>7} "
              f"{'FF ins':>7} {'FF skew':>7} {'limits':>9}  result")
    lines += ["Regions, insertion and skew in ps", "", header, "-" * len(header)]
    region_names = [name for name in REGIONS if not name.endswith("port registers")]
    region_names[region_names.index("write side") + 1:1] = EXTRA
    for name, found in corner_rows("region", region_names):
        row = first(found)
        slow, fast = found.get("slow", {}), found.get("fast", {})
        limits = f"{row['insertion_limit_ps']}/{row['skew_limit_ps']}"
        lines.append(f"{name:<36} {row['level']:<12} {row['clock']:<6} {int(row['sinks']):>6} "
                     f"{show(number(slow.get('insertion_ps')), 7)} {show(number(slow.get('skew_ps')), 7)} "
                     f"{show(number(fast.get('insertion_ps')), 7)} {show(number(fast.get('skew_ps')), 7)} "
                     f"{limits:>9}  {verdict(found)}")
    lines += absent([region for kind, region in required if kind == "region"])

    # port registers against their clock's mean
    header = (f"{'port registers':<36} {'level':<12} {'clock':<6} {'sinks':>6} {'SS off':>7} {'FF off':>7} "
              f"{'limit':>6}  result")
    lines += ["", "Port registers, largest distance from the mean arrival of the clock's registers in ps", "",
              header, "-" * len(header)]
    for name, found in corner_rows("port", [name for name in REGIONS if name.endswith("port registers")]):
        row = first(found)
        lines.append(f"{name:<36} {row['level']:<12} {row['clock']:<6} {int(row['sinks']):>6} "
                     f"{show(number(found.get('slow', {}).get('deviation_ps')), 7)} "
                     f"{show(number(found.get('fast', {}).get('deviation_ps')), 7)} "
                     f"{row['deviation_limit_ps']:>6}  {verdict(found)}")
        for corner, label in CORNERS.items():
            if corner in found:
                lines.append(f"  {label}: {found[corner]['note']}")
    lines += absent([region for kind, region in required if kind == "port"])

    # clock gates
    gates = sorted({region for kind, region in table if kind == "gate"})
    header = (f"{'clock gate':<40} {'clock':<6} {'sinks':>6} {'SS early':>8} {'SS slack':>8} "
              f"{'FF early':>8} {'FF slack':>8} {'SS ins':>7} {'SS skew':>7}  result")
    lines += ["", "Clock gates, early arrival at the gate, enable setup slack against it, and the sinks behind it in ps", "",
              header, "-" * len(header)]
    for name, found in corner_rows("gate", gates):
        row = first(found)
        slow, fast = found.get("slow", {}), found.get("fast", {})
        lines.append(f"{name:<40} {row['clock']:<6} {int(row['sinks']):>6} "
                     f"{show(number(slow.get('early_ps')), 8)} {show(number(slow.get('slack_ps')), 8)} "
                     f"{show(number(fast.get('early_ps')), 8)} {show(number(fast.get('slack_ps')), 8)} "
                     f"{show(number(slow.get('insertion_ps')), 7)} {show(number(slow.get('skew_ps')), 7)}  {verdict(found)}")
    if not gates:
        lines.append("no clock gate measured")

    # cclk trunk and slices
    trunk = [region for kind, region in table if kind == "trunk"]
    slices = [region for kind, region in table if kind == "slice"]
    if trunk or slices:
        header = (f"{'cclk trunk and slices':<44} {'sinks':>6} {'SS ins':>7} {'SS skew':>7} "
                  f"{'FF ins':>7} {'FF skew':>7}  result")
        lines += ["", "cclk at the top by slice, flat with the partitions, in ps", "", header, "-" * len(header)]
        for kind, names in (("trunk", trunk), ("slice", slices)):
            for name, found in corner_rows(kind, names):
                row = first(found)
                slow, fast = found.get("slow", {}), found.get("fast", {})
                lines.append(f"{name:<44} {int(row['sinks']):>6} "
                             f"{show(number(slow.get('insertion_ps')), 7)} {show(number(slow.get('skew_ps')), 7)} "
                             f"{show(number(fast.get('insertion_ps')), 7)} {show(number(fast.get('skew_ps')), 7)}  "
                             f"{verdict(found)}")

    stages = sorted({f"{row['level']} {row['stage']}" for row in rows})
    lines += ["", "Insertion is the latest arrival at a sink and skew the spread of the sinks' midpoint latencies, derates",
              "included. Limits are insertion/skew. The dclk rows time the partition alone from its pins; the cclk rows",
              "time the top flat with every partition. The SRAMs have typical views only, which load their clock pins",
              "at both corners, so the rows that hold them (accumulator SRAMs, top logic and all cclk sinks) are",
              "estimates. Stages: " + (", ".join(stages) or "none") + "."]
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
