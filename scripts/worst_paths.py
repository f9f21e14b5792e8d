#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run"""

import argparse
import json
import re
import sys
from pathlib import Path

SIDES = {"max": ("setup", "setup.rpt"), "min": ("hold", "hold.rpt")}
PIN = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^)]*)\)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class Unreadable(Exception):
    pass


def say(message):
    print(f"worst_paths: {message}", file=sys.stderr, flush=True)


def endpoint_slacks(path):
    """{side: {endpoint: (slack ps, start)}} and {side: worst ps} from a timing session's facts"""
    slacks, worst = {"max": {}, "min": {}}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and fields[1] in slacks:
                slacks[fields[1]][fields[5]] = (float(fields[4]) * 1000.0, fields[6])
            elif fields[0] == "worst" and fields[1] in slacks:
                worst[fields[1]] = float(fields[2]) * 1000.0
        except (IndexError, ValueError) as error:
            raise Unreadable(f"{path}:{number}: {error}: {line[:120]}")
    for side in slacks:
        if not slacks[side] or side not in worst:
            raise Unreadable(f"{path} has no {SIDES[side][0]} slacks")
    return slacks, worst


def split_line(line):
    """numbers before the description, and the description"""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if words and words[0] in ("^", "v"):
        words.pop(0)
    return numbers, " ".join(words)


def parse_path(block, source):
    """launch and capture sections of one full_clock_expanded path, in ps"""
    header = re.search(r"Startpoint: (\S+)", block)
    footer = re.search(r"Endpoint: (\S+)", block)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (header and footer and slack):
        raise Unreadable(f"{source}: a path without its start, end or slack line, from {block.splitlines()[0]!r}")
    path = {"start": header.group(1), "end": footer.group(1), "slack": float(slack.group(1)) * 1000.0,
            "port_start": "(input port" in block.split("Endpoint:")[0], "port_end": "(output port" in block.split("Path Group")[0].split("Endpoint:")[1]}
    launch, capture, current = [], [], None
    for line in block.splitlines():
        numbers, text = split_line(line)
        if not numbers:
            continue
        if current is None:
            current = launch
        elif current is launch and launch[-1][1] == "data arrival time":
            current = capture
        elif current is capture and capture[-1][1] == "data required time":
            break
        current.append((numbers, text))
    if not launch or launch[-1][1] != "data arrival time" or not capture or capture[-1][1] != "data required time":
        raise Unreadable(f"{source}: path to {path['end']} has no data arrival and required times")

    # launch clock up to the startpoint, then the data path
    path.update(launch_ps=0.0, port_delay_ps=0.0, external_in_ps=0.0, cells_ps=0.0, wires_ps=0.0, cells=0,
                hold_buffers=0, capture_ps=0.0, external_out_ps=0.0, uncertainty_ps=0.0, crpr_ps=0.0,
                library_ps=0.0, max_delay_ps=None)
    in_data = False
    for numbers, text in launch:
        delay = numbers[-2] * 1000.0 if len(numbers) >= 2 else 0.0
        time = numbers[-1] * 1000.0
        pin = PIN.match(text)
        if text == "input external delay":
            path["external_in_ps"] = delay
            in_data = True
            continue
        if text == "data arrival time":
            path["arrival_ps"] = time
            break
        if not pin:
            continue
        path["end_cell"] = pin.group("cell")
        instance = pin.group("pin").rsplit("/", 1)[0]
        if not in_data:
            path["launch_ps"] = time
            if instance == path["start"]:
                in_data = True
            continue
        if pin.group("cell") == "in":
            path["port_delay_ps"] += delay
        elif len(numbers) == 5:
            path["cells_ps"] += delay
            path["cells"] += 1
            if re.match(r"hold\d+$", instance):
                path["hold_buffers"] += 1
        else:
            path["wires_ps"] += delay
    if "arrival_ps" not in path:
        raise Unreadable(f"{source}: path to {path['end']} has no data arrival time")

    # capture clock up to the endpoint, then the check, counted from the capture edge
    edge = 0.0
    if re.match(r"clock \S+ \((rise|fall) edge\)$", capture[0][1]):
        edge = capture[0][0][-1] * 1000.0
    for numbers, text in capture:
        delay = numbers[-2] * 1000.0 if len(numbers) >= 2 else 0.0
        time = numbers[-1] * 1000.0
        pin = PIN.match(text)
        if pin and pin.group("cell") != "out":
            path["capture_ps"] = time - edge
        elif text == "output external delay":
            path["external_out_ps"] = delay
        elif text == "clock uncertainty":
            path["uncertainty_ps"] = delay
        elif text == "clock reconvergence pessimism":
            path["crpr_ps"] = delay
        elif text.startswith("library "):
            path["library_ps"] = delay
        elif text in ("max_delay", "min_delay"):
            path["max_delay_ps"] = delay
        elif text == "data required time":
            path["required_ps"] = time
    if "required_ps" not in path:
        raise Unreadable(f"{source}: path to {path['end']} has no data required time")
    return path


def report_paths(path):
    """every path of a report_checks file, refusing a file cut inside a path"""
    text = path.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    if not text.strip() or not blocks[0].startswith("Startpoint: "):
        raise Unreadable(f"{path} holds no path")
    return [parse_path(block, path) for block in blocks]


def limit(path, kind):
    """a few words on what limits a path"""
    skew = path["capture_ps"] - path["launch_ps"]
    data = path["cells_ps"] + path["wires_ps"] + path["port_delay_ps"]
    external = path["external_in_ps"] + abs(path["external_out_ps"])
    if path["max_delay_ps"] is not None:
        return f"set_max_delay of {path['max_delay_ps']:.0f} ps against {data:.0f} ps of data path"
    if kind == "setup":
        costs = {"data path cells": path["cells_ps"], "wires": path["wires_ps"],
                 "port budget": external if (path["port_start"] or path["port_end"]) else 0.0,
                 "clock skew": -skew}
        name = max(costs, key=costs.get)
        words = {"data path cells": f"data path cells, {path['cells']} cells of {path['cells_ps']:.0f} ps",
                 "wires": f"wires, {path['wires_ps']:.0f} ps",
                 "port budget": f"port budget, {external:.0f} ps outside the pin",
                 "clock skew": f"clock skew, capture {-skew:.0f} ps before launch"}
        return words[name] + ("" if name == "clock skew" else f", skew {skew:+.0f}")
    terms = {"clock skew": skew, "clock uncertainty": path["uncertainty_ps"],
             f"hold time at the {path.get('end_cell', 'endpoint')} pin": path["library_ps"]}
    name = max(terms, key=terms.get)
    text = (f"{name}: skew {skew:.0f}, uncertainty {path['uncertainty_ps']:.0f}, hold time {path['library_ps']:.0f} "
            f"against {data:.0f} ps of data path ({path['cells']} cells)")
    if path["port_start"]:
        text += f", input delay {path['external_in_ps']:.0f} ps"
    if path["port_end"]:
        text += f", output delay {path['external_out_ps']:.0f} ps"
    return text


def table(title, rows):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["Slack (ps)", "Mode, corner", "Start", "End", "Launch, capture clock (ps)",
              "Cells, wires (ps)", "Limited by"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="five worst setup and hold paths of a sign-off run folder")
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/dac_channel")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        # the run's verdict and figures
        report = run / "report.json"
        if not report.exists():
            raise Unreadable(f"{report} is missing")
        try:
            verdict = json.loads(report.read_text())
        except json.JSONDecodeError as error:
            raise Unreadable(f"{report} is not JSON: {error}")
        figures = verdict.get("figures") if isinstance(verdict, dict) else None
        if not isinstance(figures, dict) or "setup_slack_ns" not in figures or "hold_slack_ns" not in figures:
            raise Unreadable(f"{report} has no setup_slack_ns and hold_slack_ns figures")

        # every endpoint's slack and every reported path, each mode and corner
        sessions = sorted(folder for folder in (run / "timing").glob("*/*") if folder.is_dir())
        if not sessions:
            raise Unreadable(f"{run / 'timing'} has no mode and corner folders")
        candidates = {"max": {}, "min": {}}
        paths = {"max": {}, "min": {}}
        for folder in sessions:
            label = f"{folder.parent.name}, {folder.name}"
            facts = folder / "sta.tsv"
            if not facts.exists():
                raise Unreadable(f"{facts} is missing")
            slacks, worst = endpoint_slacks(facts)
            for side, (kind, name) in SIDES.items():
                for end, (slack, start) in slacks[side].items():
                    if end not in candidates[side] or slack < candidates[side][end][0]:
                        candidates[side][end] = (slack, start, label)
                reported = folder / name
                if not reported.exists():
                    raise Unreadable(f"{reported} is missing")
                found = report_paths(reported)
                best = min(path["slack"] for path in found)
                # The reports give slack to 0.1 ps, so half of that and the float's rounding may differ.
                if abs(best - worst[side]) > 0.06:
                    raise Unreadable(f"{reported}: worst path {best:.2f} ps, but the session's worst {kind} slack is {worst[side]:.2f} ps")
                for path in found:
                    paths[side][(label, path["end"], path["start"])] = path
            say(f"read {label}")

        # the worst endpoints, each at its worst mode and corner, with their paths
        slack_check = verdict.get("checks", {}).get("slack", {})
        if not isinstance(slack_check, dict) or "status" not in slack_check:
            raise Unreadable(f"{report} has no slack check")
        lines = [f"Worst paths of the sign-off run in {run}: slack check {slack_check['status']}, "
                 f"setup_slack_ns {figures['setup_slack_ns']}, hold_slack_ns {figures['hold_slack_ns']}.", ""]
        for side, (kind, name) in SIDES.items():
            ranked = sorted(candidates[side].items(), key=lambda item: item[1][0])[:arguments.count]
            figure = float(figures[f"{kind}_slack_ns"]) * 1000.0
            if not ranked or abs(ranked[0][1][0] - figure) > 0.05:
                raise Unreadable(f"{report} gives {kind}_slack_ns {figure / 1000.0}, the timing sessions "
                                 f"{ranked[0][1][0] / 1000.0 if ranked else 'none'}")
            rows = []
            for end, (slack, start, label) in ranked:
                instance = end.rsplit("/", 1)[0] if "/" in end else end
                path = paths[side].get((label, instance, start.rsplit("/", 1)[0] if "/" in start else start))
                if path is None:
                    raise Unreadable(f"the {kind} path from {start} to {end} ({label}) is not in its {name}")
                if abs(path["slack"] - slack) > 0.05:
                    raise Unreadable(f"{kind} path to {end} ({label}): {path['slack']:.2f} ps in {name}, {slack:.2f} ps in sta.tsv")
                buffers = f", {path['hold_buffers']} hold buffers" if path["hold_buffers"] else ""
                rows.append([f"{slack:+.1f}", label, start, end,
                             f"{path['launch_ps']:.1f}, {path['capture_ps']:.1f}",
                             f"{path['cells_ps']:.1f} ({path['cells']}{buffers}), {path['wires_ps']:.1f}",
                             limit(path, kind)])
            lines += table(f"Five worst {kind} paths" if arguments.count == 5 else f"Worst {kind} paths", rows) + [""]
    except (Unreadable, OSError) as error:
        say(f"FAIL {error}")
        return 1

    print("\n".join(lines).rstrip())
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
