#!/usr/bin/env python3
"""Before-and-after figures of one level from two sign-off runs.

Reads each run's report.json (written by the sign-off command), the hold buffer classes that
scripts/hold_classes.py printed for each layout, and, where given, the region table of each layout,
and prints a reStructuredText table. A missing figure, class or region row fails the run.

    compare_runs.py --level dac_channel --before RUN --after RUN \
        --hold-before classes.txt --hold-after classes.txt \
        [--regions-before region-table.txt --regions-after region-table.txt]
"""

import argparse
import json
import re
import sys

FIGURES = [
    ("placed instances", "placed_cells", "{:,.0f}", 1),
    ("cell area", "cell_area_um2", "{:,.1f} um2", 1),
    ("utilization", "utilisation_pct", "{:.2f}%", 1),
    ("clock power at TT on the workload (estimate)", "clock_power_mw", "{:.2f} mW", 1),
    ("combinational power at TT on the workload (estimate)", "combinational_power_mw", "{:.2f} mW", 1),
    ("macro power at TT: partitions and SRAMs (estimate)", "macro_power_mw", "{:.2f} mW", 1),
    ("total power at TT on the workload (estimate)", "power_mw", "{:.2f} mW", 1),
    ("worst setup slack, SS", "setup_slack_{mode}_SS_ns", "{:+.1f} ps", 1000),
    ("worst setup slack, FF", "setup_slack_{mode}_FF_ns", "{:+.1f} ps", 1000),
    ("worst hold slack, SS", "hold_slack_{mode}_SS_ns", "{:+.1f} ps", 1000),
    ("worst hold slack, FF", "hold_slack_{mode}_FF_ns", "{:+.1f} ps", 1000),
]

REGION_ROWS = {
    "dac_channel": [("all dclk sinks", "dac_channel", "dclk"),
                    ("write side, from the partition pin", "dac_channel", "cclk")],
    "dac_backend": [("all cclk sinks", "dac_backend", "cclk"),
                    ("cclk port registers", "dac_backend", "cclk")],
}


def fail(message):
    sys.exit(f"compare_runs: FAIL {message}")


def load_report(run):
    try:
        with open(f"{run}/report.json") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"can't read {run}/report.json: {error}")


def figure(report, run, key):
    figures = report.get("figures", {})
    if "{mode}" in key:
        values = [figures[key.format(mode=mode)] for mode in ("func", "shift") if key.format(mode=mode) in figures]
        if not values:
            fail(f"{run} gives no {key.format(mode='func')}")
        return min(values)
    if key not in figures:
        fail(f"{run} gives no {key}")
    return figures[key]


def hold_classes(path):
    classes = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for line in lines:
        match = re.match(r"^(\S.*?)\s{2,}(\d+)$", line)
        if match:
            classes[match.group(1)] = int(match.group(2))
    if "in all" not in classes:
        fail(f"{path} gives no total")
    return classes


def region_rows(path, wanted):
    found = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for name, level, clock in wanted:
        for line in lines:
            fields = re.split(r"\s{2,}", line.strip())
            if len(fields) >= 6 and fields[0] == name and fields[1] == level and fields[2] == clock:
                found[name] = fields
                break
        else:
            fail(f"{path} has no row {name}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(REGION_ROWS))
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--hold-before", required=True)
    parser.add_argument("--hold-after", required=True)
    parser.add_argument("--regions-before")
    parser.add_argument("--regions-after")
    parser.add_argument("--labels", default="release 1.0,release 1.1")
    args = parser.parse_args()

    before, after = load_report(args.before), load_report(args.after)
    for run, report in ((args.before, before), (args.after, after)):
        if report.get("name") != args.level:
            fail(f"{run} is a run of {report.get('name')}, not {args.level}")
    labels = args.labels.split(",")
    rows = []
    hold_before, hold_after = hold_classes(args.hold_before), hold_classes(args.hold_after)
    for name, count in hold_before.items():
        if name in ("class",):
            continue
        if name not in hold_after:
            fail(f"{args.hold_after} has no class {name}")
        label = "hold buffers, in all" if name == "in all" else f"hold buffers, {name}"
        rows.append((label, f"{count:,}", f"{hold_after[name]:,}"))
    for label, key, form, scale in FIGURES:
        rows.append((label, form.format(figure(before, args.before, key) * scale),
                     form.format(figure(after, args.after, key) * scale)))
    if args.regions_before and args.regions_after:
        wanted = REGION_ROWS[args.level]
        regions_before = region_rows(args.regions_before, wanted)
        regions_after = region_rows(args.regions_after, wanted)
        for name, _, _ in wanted:
            old, new = regions_before[name], regions_after[name]
            if name.endswith("port registers"):
                rows.append((f"{name}, largest distance from the mean, SS / FF",
                             f"{old[4]} / {old[5]} ps", f"{new[4]} / {new[5]} ps"))
            else:
                rows.append((f"{name}, insertion / skew, SS", f"{old[4]} / {old[5]} ps", f"{new[4]} / {new[5]} ps"))
                rows.append((f"{name}, insertion / skew, FF", f"{old[6]} / {old[7]} ps", f"{new[6]} / {new[7]} ps"))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - {args.level}")
    print(f"     - {labels[0]}")
    print(f"     - {labels[1]}")
    for label, old, new in rows:
        print(f"   * - {label}")
        print(f"     - {old}")
        print(f"     - {new}")


if __name__ == "__main__":
    main()
