#!/usr/bin/env python3
"""eqcheck job for a placed netlist against the RTL reference."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports, space separated")
    parser.add_argument("--libs", required=True, help="Liberty files, space separated")
    parser.add_argument("--wall", type=int, default=3600, help="wall time budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--boxes", action="store_true", help="the reference has black boxes")
    args = parser.parse_args()

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    reference = ["in/reference.v"]
    netlist = ["in/netlist.v"]
    if args.boxes:
        reference.append("in/reference.v.boxes")
        netlist.append("in/reference.v.boxes")

    # Several clocks: the control rule (glitches and crossings) is left to the crossing checks.
    # Scan is held off, as in functional mode.
    lines = [
        "input_paths:",
        f"  - {quoted(reference)}",
        f"  - {quoted(netlist)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs.split())}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks.split())}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
