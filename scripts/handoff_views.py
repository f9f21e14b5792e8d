#!/usr/bin/env python3
"""Hand-off views as an integrator reads them"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_config  # noqa: E402
from liberty_reader import read_liberty, table_at  # noqa: E402

# ports of each level: width, direction, edge (interface specification, Top ports and Partition ports)
PARTITION_PORTS = {
    "smp_live": (96, "input", "north"), "smp_ref": (96, "input", "north"), "smp_sysref": (1, "input", "north"),
    "cmd_valid": (1, "input", "north"), "cmd_data": (32, "input", "north"), "cmd_ready": (1, "output", "north"),
    "rsp_valid": (1, "output", "north"), "rsp_data": (40, "output", "north"), "rsp_ready": (1, "input", "north"),
    "cclk": (1, "input", "north"), "cclk_rst_n": (1, "input", "north"), "scan_en": (1, "input", "north"),
    "scan_in": (5, "input", "north"), "scan_out": (5, "output", "north"),
    "dac_data": (608, "output", "south"), "dac_trim": (384, "output", "south"),
    "obs_phase": (2, "output", "south"), "obs_data": (24, "input", "south"), "dac_sysref": (1, "input", "south"),
    "dclk": (1, "input", "south"), "dclk_rst_n": (1, "input", "south"),
}
TOP_PORTS = {
    "ing_data": (384, "input", "north"), "ing_sysref": (1, "input", "north"), "pkt_data": (32, "input", "north"),
    "pkt_valid": (1, "input", "north"), "pkt_ready": (1, "output", "north"), "sts_data": (32, "output", "north"),
    "sts_valid": (1, "output", "north"), "cclk": (1, "input", "north"), "cclk_rst_n": (1, "input", "north"),
    "scan_en": (1, "input", "north"), "scan_in": (22, "input", "north"), "scan_out": (22, "output", "north"),
}
for channel in range(4):
    TOP_PORTS.update({
        f"dac{channel}_data": (608, "output", "south"), f"dac{channel}_trim": (384, "output", "south"),
        f"obs{channel}_phase": (2, "output", "south"), f"obs{channel}_data": (24, "input", "south"),
        f"dac{channel}_sysref": (1, "input", "south"), f"dclk{channel}": (1, "input", "south"),
        f"dclk{channel}_rst_n": (1, "input", "south"),
    })

LEVELS = {
    "dac_channel": dict(ports=PARTITION_PORTS,
                        pin_layer="M5", supply_layer="M6",
                        closed=("M1", "M2", "M3", "M4", "M5", "M6"), clocks={"cclk", "dclk"},
                        periods={"func": 1000.0, "shift": 10000.0}),
    "dac_backend": dict(ports=TOP_PORTS,
                        pin_layer="M5", supply_layer="M9",
                        closed=("M1", "M2", "M3", "M4", "M5", "M6"), clocks={"cclk", "dclk0", "dclk1", "dclk2", "dclk3"},
                        periods={"func": 1000.0, "shift": 10000.0}),
}
RESERVED_SHARE = 1 / 3
FLOW = Path(__file__).resolve().parent.parent / "flow"


def read_outline(level):
    """Add the die size and core box of the level's layout settings to its expectations."""
    settings = read_config(FLOW / level / "config.mk")
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    if len(die) != 4 or len(core) != 4:
        raise ValueError(f"the outline of {level} is not four numbers")
    LEVELS[level].update(size=(die[2] - die[0], die[3] - die[1]), core=core)


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def read(self, text):
        self.lines.append(f"  {text}")

    def check(self, name, ok, text):
        self.lines.append(f"  {'pass' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures.append(f"{name}: {text}")

    def heading(self, text):
        self.lines.append(text)


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_lef(path):
    macro = dict(name=None, size=None, pins={}, obs=defaultdict(list))
    pin = None
    layer = None
    in_obs = False
    units = 1.0
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = dict(direction=None, use="SIGNAL", rects=[])
            macro["pins"][words[1]] = pin
            name = words[1]
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == name:
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(value) * units for value in words[-4:])
            if pin is not None:
                pin["rects"].append((layer, rect))
            elif in_obs:
                macro["obs"][layer].append(rect)
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
    return macro


def read_def_blockages(path, layer):
    dbu = 1000.0
    blockages = []
    die = None
    in_blockages = False
    current_layer = None
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            die = (values[0], values[1], values[2], values[3])
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif in_blockages:
            found = re.search(r"LAYER\s+(\S+)", line)
            if found:
                current_layer = found.group(1)
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                if current_layer == layer:
                    blockages.append(tuple(float(value) / dbu for value in rect))
    return die, blockages


def covered_area(rects, clip):
    """Area of the union of rectangles inside a clip rectangle."""
    x_low, y_low, x_high, y_high = clip
    clipped = [(max(r[0], x_low), max(r[1], y_low), min(r[2], x_high), min(r[3], y_high)) for r in rects]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    edges = sorted({r[0] for r in clipped} | {r[2] for r in clipped})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        covered, current = 0.0, None
        for low, high in spans:
            if current is None or low > current[1]:
                covered += current[1] - current[0] if current else 0.0
                current = [low, high]
            else:
                current[1] = max(current[1], high)
        covered += current[1] - current[0] if current else 0.0
        area += covered * (right - left)
    return area


def side_of(rect, size):
    x_low, y_low, x_high, y_high = rect
    width, height = size
    edges = {"south": y_low, "north": height - y_high, "west": x_low, "east": width - x_high}
    side, distance = min(edges.items(), key=lambda item: item[1])
    return side if distance < 0.5 else "inside"


def check_lef(report, level, path, def_path):
    expected = LEVELS[level]
    report.heading(f"{level}: abstract {path}")
    lef = read_lef(path)
    report.check("lef/macro", lef["name"] == level, f"macro {lef['name']}")
    width, height = expected["size"]
    size_ok = lef["size"] is not None and abs(lef["size"][0] - width) < 1e-3 and abs(lef["size"][1] - height) < 1e-3
    report.check("lef/size", size_ok, f"{lef['size'][0]} x {lef['size'][1]} um against the outline {width} x {height} um"
                 if lef["size"] else "no SIZE")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wanted = sum(width for width, _, _ in expected["ports"].values())
    report.check("lef/pin_count", len(signals) == wanted, f"{len(signals)} signal pins, {wanted} in the port tables")
    by_base = Counter(base_name(name) for name in signals)
    wrong_width = [f"{name} {by_base.get(name, 0)} of {width}" for name, (width, _, _) in expected["ports"].items()
                   if by_base.get(name, 0) != width]
    extra = sorted(set(by_base) - set(expected["ports"]))
    report.check("lef/pin_names", not wrong_width and not extra,
                 "every port at its width" if not wrong_width and not extra
                 else f"widths differ: {', '.join(wrong_width[:8])}; not in the tables: {', '.join(extra[:8])}")

    wrong_direction = [name for name, pin in signals.items()
                       if base_name(name) in expected["ports"] and pin["direction"] != expected["ports"][base_name(name)][1]]
    report.check("lef/directions", not wrong_direction,
                 "as the tables" if not wrong_direction else f"{len(wrong_direction)} differ, e.g. {wrong_direction[:4]}")

    layers = Counter(layer for pin in signals.values() for layer, _ in pin["rects"])
    report.check("lef/pin_layers", set(layers) == {expected["pin_layer"]},
                 ", ".join(f"{layer} {count} shapes" for layer, count in sorted(layers.items())))
    sides = Counter()
    wrong_side = []
    for name, pin in signals.items():
        pin_sides = {side_of(rect, lef["size"]) for _, rect in pin["rects"]}
        for side in pin_sides:
            sides[side] += 1
        wanted_side = expected["ports"].get(base_name(name), (0, "", ""))[2]
        if pin_sides != {wanted_side}:
            wrong_side.append(f"{name} {'/'.join(sorted(pin_sides))}")
    report.check("lef/pin_sides", not wrong_side,
                 ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
                 + ("" if not wrong_side else f"; off their edge: {', '.join(wrong_side[:6])}"))

    supply_layers = {name: sorted({layer for layer, _ in pin["rects"]}) for name, pin in supplies.items()}
    report.check("lef/supplies", set(supplies) == {"VDD", "VSS"}
                 and all(layers == [expected["supply_layer"]] for layers in supply_layers.values()),
                 ", ".join(f"{name} on {'/'.join(layers)} ({len(supplies[name]['rects'])} shapes)"
                           for name, layers in sorted(supply_layers.items())))

    core = expected["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    closed = [(layer, covered_area(lef["obs"].get(layer, []), core) / core_area) for layer in expected["closed"]]
    report.check("lef/closed_layers", all(share > 0.999 for _, share in closed),
                 ", ".join(f"{layer} {100 * share:.1f}%" for layer, share in closed) + " of the core obstructed")
    report.read("obstructions: " + ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(lef["obs"].items())))

    m7 = lef["obs"].get("M7", [])
    if level == "dac_channel":
        report.check("lef/m7_free", not m7, f"{len(m7)} M7 obstructions, so the top routes over the partition on M7")
    else:
        die, stripes = read_def_blockages(def_path, "M7")
        share = sum(stripe[2] - stripe[0] for stripe in stripes) / (die[2] - die[0]) if stripes and die else 0.0
        report.check("lef/m7_reserve", abs(share - RESERVED_SHARE) < 0.02,
                     f"{len(stripes)} reserved M7 stripes in {def_path}, {100 * share:.1f}% of the width")
        shares = [covered_area(m7, stripe) / ((stripe[2] - stripe[0]) * (stripe[3] - stripe[1])) for stripe in stripes]
        closed_stripes = sum(share > 0.01 for share in shares)
        report.check("lef/m7_stripes_open", bool(stripes) and closed_stripes == 0,
                     f"{closed_stripes} of {len(stripes)} stripes obstructed in the abstract"
                     + (f", {100 * sum(shares) / len(shares):.1f}% of their area" if shares else ""))
        report.read(f"M7 obstructed over {100 * covered_area(m7, core) / core_area:.1f}% of the core")
    return lef, signals


def clock_to_output(pin):
    delays = []
    for arc in pin["arcs"]:
        if arc["timing_type"] in ("rising_edge", "falling_edge"):
            for kind in ("cell_rise", "cell_fall"):
                table = arc["tables"].get(kind)
                if table and "rows" in table:
                    delays.append(max(max(row) for row in table["rows"]))
                elif table:
                    delays.append(max(table["values"]))
    return max(delays) if delays else None


def check_liberty(report, level, views, signals, slew):
    expected = LEVELS[level]
    read = {}
    for corner, path in views.items():
        report.heading(f"{level}: timing view {corner} {path}")
        liberty = read_liberty(path)
        read[corner] = liberty
        report.read(f"library {liberty['name']}, {liberty['nom_voltage']} V, {liberty['nom_temperature']} C, "
                    f"time unit {liberty['time_unit']}")
        cells = list(liberty["cells"])
        report.check("lib/cell", cells == [level], f"cells {', '.join(cells)}")
        if cells != [level]:
            continue
        pins = liberty["pins"]
        report.check("lib/pins", set(pins) == set(signals),
                     f"{len(pins)} pins, {len(set(signals) - set(pins))} of the abstract's missing, "
                     f"{len(set(pins) - set(signals))} not in the abstract")
        clocks = {name for name, pin in pins.items() if pin["clock"]}
        report.check("lib/clock_pins", clocks == expected["clocks"], f"clock pins {', '.join(sorted(clocks))}")
        kinds = Counter(arc["timing_type"] for pin in pins.values() for arc in pin["arcs"])
        report.read("arcs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input" and not pin["clock"]]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        unchecked = sorted(name for name in inputs
                           if not any(arc["timing_type"].startswith("setup") for arc in pins[name]["arcs"]))
        report.read(f"inputs without a setup arc: {len(unchecked)} of {len(inputs)}"
                    + (f" ({', '.join(unchecked[:8])})" if unchecked else ""))
        unlaunched = sorted(name for name in outputs if clock_to_output(pins[name]) is None)
        report.check("lib/outputs_timed", not [name for name in unlaunched if not name.startswith("scan_out")],
                     f"outputs without a clock-to-output arc: {len(unlaunched)} of {len(outputs)}"
                     + (f" ({', '.join(unlaunched[:8])})" if unlaunched else ""))
        related = Counter(arc["related_pin"] for pin in pins.values() for arc in pin["arcs"]
                          if arc["timing_type"] in ("setup_rising", "hold_rising", "rising_edge"))
        report.read("arcs by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(related.items())))
        for clock in sorted(clocks):
            tree = liberty["clock_tree"].get(clock, {})
            if "max" in tree and "rise" in tree["max"] and "min" in tree and "rise" in tree["min"]:
                low = min(table_at(table, slew) for table in tree["min"]["rise"])
                high = max(table_at(table, slew) for table in tree["max"]["rise"])
                report.read(f"{clock}: clock tree path {low:.1f} to {high:.1f} ps at a {slew:g} ps transition")
            else:
                report.check("lib/clock_tree", False, f"{clock}: no clock tree path")

    # the fast view must be faster: a fast view written with the slow corner also loaded takes the
    # slow clock-to-output
    if "slow" in read and "fast" in read and read["slow"]["cells"] and read["fast"]["cells"]:
        slow_pins, fast_pins = read["slow"]["pins"], read["fast"]["pins"]
        ratios = []
        for name, pin in fast_pins.items():
            fast_delay = clock_to_output(pin)
            slow_delay = clock_to_output(slow_pins.get(name, {"arcs": []}))
            if fast_delay is not None and slow_delay:
                ratios.append((fast_delay / slow_delay, name))
        if ratios:
            worst = max(ratios)
            report.check("lib/fast_below_slow", worst[0] < 0.9,
                         f"fast clock-to-output at most {100 * worst[0]:.0f}% of the slow one ({worst[1]})")
        else:
            report.check("lib/fast_below_slow", False, "no clock-to-output arc to compare")


def check_sdc(report, level, paths):
    expected = LEVELS[level]
    for mode, path in paths.items():
        report.heading(f"{level}: constraints {mode} {path}")
        text = Path(path).read_text()
        clocks = {}
        for name, period, port in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+?)\]", text):
            if "$" not in name:
                clocks[name] = (period, port)
        for loop in re.finditer(r"foreach channel \{([0-9 ]+)\} \{\s*create_clock -name (\S+)\$channel -period (\S+) "
                                r"\[get_ports (\S+)\$channel\]", text):
            for channel in loop.group(1).split():
                clocks[f"{loop.group(2)}{channel}"] = (loop.group(3), f"{loop.group(4)}{channel}")
        report.check(f"sdc/{mode}/clocks", set(clocks) == expected["clocks"]
                     and all(float(period) == expected["periods"][mode] for period, _ in clocks.values()),
                     ", ".join(f"{name} {period} ps on {port}" for name, (period, port) in sorted(clocks.items())))
        cases = re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]", text)
        wanted = "0" if mode == "func" else "1"
        report.check(f"sdc/{mode}/mode", any(port == "scan_en" and value == wanted for value, port in cases),
                     ", ".join(f"{port} = {value}" for value, port in cases) or "no case analysis")
        for pattern, label in ((r"set_clock_uncertainty\s+-setup\s+(\S+)", "setup uncertainty"),
                               (r"set_clock_uncertainty\s+-hold\s+(\S+)", "hold uncertainty"),
                               (r"set_timing_derate\s+-late\s+(\S+)\s+-cell_delay", "late cell derate"),
                               (r"set_driving_cell\s+-lib_cell\s+(\S+)", "driving cell"),
                               (r"set_load\s+(\S+)", "output load")):
            found = re.search(pattern, text)
            report.read(f"{label}: {found.group(1) if found else 'none'}")
        sourced = re.findall(r"^\s*source\s+(\S+)", text, flags=re.M)
        report.read("sources: " + (", ".join(sourced) if sourced else "none"))
        report.read(f"exceptions: {len(re.findall(r'set_max_delay', text))} set_max_delay, "
                    f"{len(re.findall(r'set_false_path', text))} set_false_path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", help="the DEF with the reserved M7 stripes (top only)")
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=PATH for each timing view")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH for each mode")
    parser.add_argument("--slew", type=float, default=20.0, help="clock transition for the clock tree paths, ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        read_outline(arguments.level)
        lef, signals = check_lef(report, arguments.level, arguments.lef, arguments.def_path)
        views = dict(item.split("=", 1) for item in arguments.lib)
        check_liberty(report, arguments.level, views, signals, arguments.slew)
        check_sdc(report, arguments.level, dict(item.split("=", 1) for item in arguments.sdc))
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report.failures.append(f"can't read the views: {error!r}")
    for failure in report.failures:
        report.lines.append(f"FAIL {failure}")
    report.lines.append(f"handoff_views: {'FAIL' if report.failures else 'PASS'} {arguments.level}, "
                        f"{len(report.failures)} failures")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
