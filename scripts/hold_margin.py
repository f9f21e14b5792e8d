#!/usr/bin/env python3
"""Hold buffers and the hold margin"""

import argparse
import csv
import math
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

CORNERS = {"ff": "FF", "ss": "SS"}


def say(message):
    print(f"hold_margin: {message}", file=sys.stderr, flush=True)


def table(path):
    if not path.exists():
        raise SystemExit(f"hold_margin: FAIL {path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"hold_margin: FAIL {path} has no rows")
    return rows


def endpoints(folder, name):
    return {row["end"]: row for row in table(folder / f"{name}.endpoints.tsv")}


def signoff_slacks(path):
    """worst hold slack of each endpoint in a sign-off timing session, in ps"""
    if not path.exists():
        raise SystemExit(f"hold_margin: FAIL {path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            slack = float(fields[4]) * 1000.0
            if fields[5] not in found or slack < found[fields[5]]:
                found[fields[5]] = slack
    if not found:
        raise SystemExit(f"hold_margin: FAIL {path} has no hold slacks")
    return found


def spread(values):
    values = sorted(values)
    return (f"{len(values):>6} {values[0]:>7.1f} {statistics.median(values):>7.1f} "
            f"{values[int(0.99 * (len(values) - 1))]:>7.1f} {values[-1]:>7.1f}")


def main():
    parser = argparse.ArgumentParser(description="hold buffers by kind, binding corner, estimate errors and margins")
    parser.add_argument("--sessions", required=True, help="folder of scripts/hold_buffers.tcl results")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--margins", type=float, nargs="+", default=[8, 10, 12, 14, 16, 20])
    arguments = parser.parse_args()
    folder = Path(arguments.sessions)
    lines = []

    # hold buffers by the kind of path they sit on
    buffers = table(folder / "layout_ff.buffers.tsv")
    kinds = Counter()
    for row in buffers:
        start = row["start"]
        if row["kind"].startswith("untimed") or row["kind"] == "scan_enable":
            kinds["scan_en tree"] += 1
        elif row["kind"] == "scan_in":
            kinds["scan chain, from a register" if "/" in start else "scan chain, from scan_in"] += 1
        elif row["kind"] == "data" and "/" not in start:
            port = re.sub(r"\[.*", "", start)
            kinds[f"functional, from {port}"] += 1
        else:
            kinds[f"functional, from a register ({row['kind']})"] += 1
    lines += ["Hold buffers by path, worst path through each buffer (layout reading, FF)", ""]
    lines += [f"{count:>6}  {kind}" for kind, count in kinds.most_common()]
    lines += [f"{len(buffers):>6}  in all", ""]

    # binding corner of each buffered endpoint: the corner with the least slack
    lines += ["Binding corner of the endpoints behind hold buffers (sign-off parasitics)", ""]
    fast, slow = endpoints(folder, "signoff_ff"), endpoints(folder, "signoff_ss")
    binding = Counter()
    for end, row in fast.items():
        if int(row["path_buffers"]) == 0:
            continue
        corner = "FF" if end not in slow or float(row["slack_ps"]) <= float(slow[end]["slack_ps"]) else "SS"
        binding[(row["kind"], corner)] += 1
    lines += [f"{count:>6}  {kind}, {corner}" for (kind, corner), count in sorted(binding.items())] + [""]

    # the flow's slack against the sign-off command's, endpoint by endpoint
    lines += ["Hold slack of the flow's views less the sign-off command's, per endpoint, in ps", "",
              f"{'corner':<6} {'view':<22} {'paths':<18} {'count':>6} {'least':>7} {'median':>7} {'99%':>7} {'most':>7}"]
    official = {}
    for corner, label in CORNERS.items():
        official[corner] = signoff_slacks(Path(arguments.signoff) / "timing" / arguments.mode / label / "sta.tsv")
        for view, name in (("final extraction", "flow"), ("global route estimate", "global_routing"),
                           ("placement estimate", "placement")):
            rows = endpoints(folder, f"{name}_{corner}")
            groups = {"register start": [], "input port start": []}
            for end, row in rows.items():
                if end not in official[corner] or row["kind"] == "scan_enable" or "/" not in end:
                    continue
                groups["register start" if "/" in row["start"] else "input port start"].append(
                    float(row["slack_ps"]) - official[corner][end])
            for group, values in groups.items():
                if values:
                    lines.append(f"{label:<6} {view:<22} {group:<18} {spread(values)}")
    lines.append("")

    # predict each margin
    # An endpoint that the repair must mend ends at the margin in the global route view, and so at the
    # margin less that view's error at sign-off. The others keep their slack without buffers.
    estimate, measured = endpoints(folder, "global_routing_ff"), endpoints(folder, "signoff_ff")
    compared = [end for end in measured if end in estimate and end in official["ff"]
                and measured[end]["kind"] != "scan_enable" and estimate[end]["path_buffers"] == measured[end]["path_buffers"]]
    lines += [f"Hold margins at FF over {len(compared)} endpoints whose path both views agree on", "",
              f"{'margin':>6} {'worst sign-off':>15} {'fifth':>7} {'repaired endpoints':>19} {'buffers, about':>15}"]
    for margin in arguments.margins:
        predictions, repaired, count = [], 0, 0
        for end in compared:
            natural = float(estimate[end]["slack_ps"]) - float(estimate[end]["buffer_delay_ps"])
            error = float(estimate[end]["slack_ps"]) - official["ff"][end]
            if natural < margin:
                repaired += 1
                step = float(estimate[end]["buffer_delay_ps"]) / int(estimate[end]["path_buffers"]) \
                    if int(estimate[end]["path_buffers"]) else 15.0
                count += max(1, math.ceil((margin - natural) / step))
                predictions.append(margin - error)
            else:
                predictions.append(official["ff"][end] - float(measured[end]["buffer_delay_ps"]))
        predictions.sort()
        lines.append(f"{margin:>6.0f} {predictions[0]:>15.1f} {predictions[4]:>7.1f} {repaired:>19} {count:>15}")
    print("\n".join(lines))
    say(f"{len(buffers)} hold buffers, {len(compared)} endpoints compared at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
