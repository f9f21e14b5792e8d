#!/usr/bin/env python3
"""Abstract against flat timing of the partitions' boundary"""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_reader import read_liberty, table_at  # noqa: E402

GROUPS = ("in_cclk", "in_dclk", "out_cclk", "out_dclk")
GROUP_NAMES = {
    "in_cclk": "inputs on cclk (smp, cmd, rsp_ready)",
    "in_dclk": "inputs on dclk (obs_data, dac_sysref)",
    "out_cclk": "outputs on cclk (cmd_ready, rsp)",
    "out_dclk": "outputs on dclk (dac_data, dac_trim, obs_phase)",
}


def read_run(path, mode):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["mode"] != mode:
                raise SystemExit(f"FAIL {path}: a row of the {row['mode']} run where {mode} was expected")
            rows[(row["instance"], row["group"], row["item"], row["delay"])] = row["value"]
    if not rows:
        raise SystemExit(f"FAIL {path}: no rows")
    return rows


def number(value):
    return None if value in (None, "none") else float(value)


def compare_slacks(abstract, flat, limit):
    """Worst slack of each group and partition in both runs, judged, and the spread over single pins."""
    failures = []
    rows = []
    groups = sorted({(key[1], key[0], key[3]) for key in abstract if key[1] in GROUPS and key[2] == "_worst"})
    for group, instance, delay in groups:
        key = (instance, group, "_worst", delay)
        if key not in flat:
            failures.append(f"{group} {instance} {delay}: no worst path in the flat run's table")
            continue
        view, flat_worst = number(abstract[key]), number(flat[key])
        row = dict(group=group, instance=instance, delay=delay, view=view, flat=flat_worst)

        # single pins timed in both runs, from each endpoint's worst path
        spread = []
        one_run = 0
        for pin_key, value in abstract.items():
            if pin_key[:2] != (instance, group) or pin_key[3] != delay or pin_key[2] == "_worst":
                continue
            view_pin, flat_pin = number(value), number(flat.get(pin_key))
            if view_pin is not None and flat_pin is not None:
                spread.append((view_pin - flat_pin, pin_key[2]))
            elif (view_pin is None) != (flat_pin is None):
                one_run += 1
        row.update(pins=len(spread), one_run=one_run,
                   optimistic=max(spread) if spread else None, pessimistic=min(spread) if spread else None)
        if view is None and flat_worst is None:
            row["verdict"] = "none"
        elif view is None or flat_worst is None:
            row["verdict"] = "FAIL"
            failures.append(f"{group} {instance} {delay}: constrained in one run only (view {abstract[key]}, "
                            f"flat {flat[key]})")
        else:
            row["difference"] = view - flat_worst
            if row["difference"] > limit:
                row["verdict"] = "FAIL"
                failures.append(f"{group} {instance} {delay}: the view is {row['difference']:.1f} ps optimistic "
                                f"(limit {limit} ps)")
            elif row["difference"] < -limit:
                row["verdict"] = "pessimistic"
            else:
                row["verdict"] = "pass"
        rows.append(row)
    if not rows:
        failures.append("no group was compared")
    return rows, failures


def compare_clocks(abstract, flat, liberty, limit):
    """Arrival at each partition clock pin, and the partition's insertion by its view and flat.

    The view's clock tree paths carry no on-chip variation, so they are judged against the flat
    insertion read without derates; the insertion with derates is what the chip sees.
    """
    rows = []
    failures = []
    instances = sorted({key[0] for key in abstract if key[1] == "clock"})
    for instance in instances:
        for pin in ("cclk", "dclk"):
            def value(run, item):
                return number(run.get((instance, "clock", pin, item)))
            names = ("pin_early", "pin_late", "sink_early", "sink_late", "pin_early_nominal", "pin_late_nominal",
                     "sink_early_nominal", "sink_late_nominal")
            figures = {name: value(flat, name) for name in names}
            view_late, slew = value(abstract, "pin_late"), value(abstract, "pin_slew")
            if None in figures.values() or view_late is None or slew is None:
                failures.append(f"{instance}/{pin}: clock figures missing")
                continue
            tree = liberty.get("clock_tree", {}).get(pin)
            if not tree or "rise" not in tree.get("max", {}) or "rise" not in tree.get("min", {}):
                failures.append(f"{instance}/{pin}: the view states no rising clock tree path")
                continue

            # registers take the rising edge
            view_max = max(table_at(table, slew) for table in tree["max"]["rise"])
            view_min = min(table_at(table, slew) for table in tree["min"]["rise"])
            nominal_max = figures["sink_late_nominal"] - figures["pin_late_nominal"]
            nominal_min = figures["sink_early_nominal"] - figures["pin_early_nominal"]
            row = dict(instance=instance, pin=pin, slew=slew, view_pin=view_late, flat_pin=figures["pin_late"],
                       view_min=view_min, view_max=view_max, nominal_min=nominal_min, nominal_max=nominal_max,
                       flat_min=figures["sink_early"] - figures["pin_early"],
                       flat_max=figures["sink_late"] - figures["pin_late"], flat_total=figures["sink_late"],
                       skew=value(flat, "sink_skew"), sinks=int(value(flat, "sinks") or 0))
            # compare the arrival at the sinks, pin and insertion together
            # The flat run reads the pin at the first cells behind it, so the partition's own port wire counts
            # into its pin arrival there and into the insertion in the view: release 1.2's dclk pin stands
            # 3.7 ps of wire from its first cell at SS.
            view_early = value(abstract, "pin_early")
            if view_early is None:
                failures.append(f"{instance}/{pin}: clock figures missing")
                continue
            late_gap = (view_late + view_max) - (figures["pin_late"] + nominal_max)
            early_gap = (view_early + view_min) - (figures["pin_early"] + nominal_min)
            row.update(late_gap=late_gap, early_gap=early_gap)
            worst = max(abs(late_gap), abs(early_gap), abs(view_late - figures["pin_late"]))
            row["verdict"] = "pass" if worst <= limit else "FAIL"
            if row["verdict"] == "FAIL":
                failures.append(f"clock {instance}/{pin}: the view's insertion {view_min:.1f} to {view_max:.1f} ps "
                                f"against {nominal_min:.1f} to {nominal_max:.1f} ps flat without derates, pin "
                                f"arrival {view_late:.1f} against {figures['pin_late']:.1f} ps, arrival at the sinks "
                                f"{early_gap:+.1f} / {late_gap:+.1f} ps off (limit {limit} ps)")
            rows.append(row)
    return rows, failures


def hierarchy_rows(flat):
    """Insertion and skew of each clock over the top's own registers and every partition's."""
    rows = []
    for pin in ("cclk", "dclk"):
        groups = sorted({key[0] for key in flat if key[1] == "clock" and key[2] == pin and key[3] == "sinks"})
        figures = []
        for group in groups:
            def value(item):
                return number(flat.get((group, "clock", pin, item)))
            entry = (group, int(value("sinks") or 0), value("sink_late"), value("sink_middle_low"),
                     value("sink_middle_high"))
            if None in entry:
                continue
            figures.append(entry)
            rows.append((pin, group, entry[1], f"{entry[2]:.1f}", f"{entry[3]:.1f}", f"{entry[4]:.1f}",
                         f"{entry[4] - entry[3]:.1f}"))
        if pin == "cclk" and len(figures) > 1:
            low = min(entry[3] for entry in figures)
            high = max(entry[4] for entry in figures)
            rows.append((pin, "all", sum(entry[1] for entry in figures), f"{max(entry[2] for entry in figures):.1f}",
                         f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}"))
    return rows


def text_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def report(corner, slack_rows, clock_rows, flat_run, failures, note):
    lines = [f"abstract against flat at {corner}" + (f", {note}" if note else "")]
    lines.append("")
    lines.append("worst slack of each group over the four partitions (ps); difference is view less flat, "
                 "and the pin columns give the largest difference at one pin")
    summary = []
    for group in GROUPS:
        for delay in ("max", "min"):
            rows = [row for row in slack_rows if row["group"] == group and row["delay"] == delay
                    and row.get("difference") is not None]
            if not rows:
                summary.append((group, delay, "-", "-", "-", "-", "-", "none"))
                continue
            view = min(row["view"] for row in rows)
            flat = min(row["flat"] for row in rows)
            pinned = [row for row in rows if row["optimistic"] is not None]
            optimistic = max(pinned, key=lambda row: row["optimistic"][0]) if pinned else None
            pessimistic = min(pinned, key=lambda row: row["pessimistic"][0]) if pinned else None
            verdicts = {row["verdict"] for row in rows}
            verdict = "FAIL" if "FAIL" in verdicts else "pessimistic" if "pessimistic" in verdicts else "pass"
            summary.append((group, delay, f"{view:.1f}", f"{flat:.1f}", f"{view - flat:+.1f}",
                            f"{optimistic['optimistic'][0]:+.1f} {optimistic['instance']}/{optimistic['optimistic'][1]}"
                            if optimistic else "-",
                            f"{pessimistic['pessimistic'][0]:+.1f} {pessimistic['instance']}/{pessimistic['pessimistic'][1]}"
                            if pessimistic else "-", verdict))
    lines += text_table(("group", "check", "view", "flat", "difference", "most optimistic pin",
                         "most pessimistic pin", "result"), summary)
    lines.append("")
    lines.append("clock pins (ps): arrival at the pin, and the partition's insertion behind it by the view's clock "
                 "tree paths, flat without derates and flat with them")
    clocks = [(row["instance"], row["pin"], f"{row['slew']:.1f}", f"{row['view_pin']:.1f}", f"{row['flat_pin']:.1f}",
               f"{row['view_min']:.1f}..{row['view_max']:.1f}", f"{row['nominal_min']:.1f}..{row['nominal_max']:.1f}",
               f"{row['flat_min']:.1f}..{row['flat_max']:.1f}", f"{row['flat_total']:.1f}",
               f"{row['skew']:.1f}" if row["skew"] is not None else "-", row["verdict"]) for row in clock_rows]
    lines += text_table(("instance", "pin", "slew", "pin view", "pin flat", "view", "flat nominal", "flat with OCV",
                         "latest flat", "skew flat", "result"), clocks)
    lines.append("")
    hierarchy = hierarchy_rows(flat_run)
    if hierarchy:
        lines.append("clock sinks through the hierarchy, flat with on-chip variation (ps); a sink's arrival is "
                     "taken midway between early and late")
        lines += text_table(("clock", "group", "sinks", "latest", "earliest middle", "latest middle", "skew"),
                            hierarchy)
        lines.append("")
    lines.append("each group and partition")
    detail = []
    for row in slack_rows:
        if row.get("difference") is None:
            detail.append((row["group"], row["instance"], row["delay"], "-", "-", "-", row["pins"], row["one_run"],
                           "-", row["verdict"]))
            continue
        pin_range = (f"{row['optimistic'][0]:+.1f} / {row['pessimistic'][0]:+.1f}" if row["optimistic"] else "-")
        detail.append((row["group"], row["instance"], row["delay"], f"{row['view']:.1f}", f"{row['flat']:.1f}",
                       f"{row['difference']:+.1f}", row["pins"], row["one_run"], pin_range, row["verdict"]))
    lines += text_table(("group", "instance", "check", "view", "flat", "difference", "pins in both",
                         "pins in one", "pin range", "result"), detail)
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"abstract_vs_flat: {'FAIL' if failures else 'PASS'} at {corner}, {len(failures)} failures")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="slacks and clock arrivals of the view run")
    parser.add_argument("--flat", required=True, help="the same of the flat run")
    parser.add_argument("--liberty", required=True, help="the partition's view that the abstract run read")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference that passes, in ps")
    parser.add_argument("--note", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    abstract = read_run(arguments.abstract, "abstract")
    flat = read_run(arguments.flat, "flat")
    liberty = read_liberty(arguments.liberty)
    slack_rows, slack_failures = compare_slacks(abstract, flat, arguments.limit)
    clock_rows, clock_failures = compare_clocks(abstract, flat, liberty, arguments.limit)
    failures = slack_failures + clock_failures
    if not slack_rows or not clock_rows:
        failures.append("nothing was compared")
    lines = report(arguments.corner, slack_rows, clock_rows, flat, failures, arguments.note)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
