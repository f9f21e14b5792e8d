#!/usr/bin/env python3
"""Supply feed points of the top under the chip's bump array"""

import argparse
import re
import sys


def read_straps(def_path, layer, width):
    """Return {net: sorted x centers} of the vertical supply straps on one layer."""
    straps = {}
    net = None
    inside = False
    pattern = re.compile(
        r"%s %d \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % (layer, width))
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            name = re.match(r"\s*- (\S+)", line)
            if name:
                net = name.group(1)
            shape = pattern.search(line)
            if shape and shape.group(1) == shape.group(3):
                straps.setdefault(net, set()).add(int(shape.group(1)) / units)
    return {key: sorted(value) for key, value in straps.items()}


def read_die(def_path):
    """Return the die box of a DEF in microns."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not box:
        sys.exit("bump_sources: FAIL no units or die area in %s" % def_path)
    return [int(value) / int(units.group(1)) for value in box.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--width-nm", type=int, default=1600)
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--column-pitch", type=float, required=True)
    parser.add_argument("--row-pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--points", type=int, default=5)
    parser.add_argument("--check", metavar="TOML", help="compare with the sources of a sign-off configuration")
    args = parser.parse_args()

    straps = read_straps(args.def_path, args.layer, args.width_nm)
    die = read_die(args.def_path)

    # centre as many bump rows on the die as fit a pad inside it
    height = die[3] - die[1]
    count = int((height - args.pad) // args.row_pitch) + 1
    first_row = die[1] + (height - (count - 1) * args.row_pitch) / 2
    rows = [round(first_row + row * args.row_pitch, 3) for row in range(count)]
    print("# bump rows at y = %s um" % ", ".join("%.3f" % y for y in rows))
    for net in args.nets:
        if not straps.get(net):
            sys.exit("bump_sources: FAIL no %s strap of %s on %s" % (args.layer, net, args.def_path))

    # place bump columns on strap pairs, one column every column pitch, rails alternating by row and column
    first, second = args.nets
    pairs = [(a + b) / 2 for a, b in zip(straps[first], straps[second])]
    pair_pitch = pairs[1] - pairs[0]
    step = max(1, round(args.column_pitch / pair_pitch))

    # take the phase of the columns that centres them on the die, as the rows are
    centre = (die[0] + die[2]) / 2
    columns = min((pairs[phase::step] for phase in range(step)),
                  key=lambda picked: (abs((picked[0] + picked[-1]) / 2 - centre), -len(picked)))
    print("# bump columns at x = %.3f to %.3f um, every %.1f um" % (columns[0], columns[-1], step * pair_pitch))

    sources = {first: [], second: []}
    half = args.pad / 2
    offsets = [(-half + half / args.points) + i * args.pad / args.points for i in range(args.points)]
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = args.nets[(row + column) % 2]
            under = [s for s in straps[net] if abs(s - x) <= half]
            if not under:
                sys.exit("bump_sources: FAIL no strap of %s under the bump at (%.2f, %.2f)" % (net, x, y))
            for strap in under:
                for offset in offsets:
                    sources[net].append((strap, round(y + offset, 3)))

    # print the TOML lines
    bumps = len(rows) * len(columns)
    lines = ["# %d bumps, %s and %s alternating, a %.1f um pad each, %d feed points on each %s strap under a pad"
             % (bumps, first, second, args.pad, args.points, args.layer)]
    for net in args.nets:
        points = ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in sources[net])
        lines.append("sources.%s = [%s]" % (net, points))
    print("\n".join(lines))
    if not args.check:
        return

    # compare with the configuration's lines
    with open(args.check) as handle:
        kept = [line.rstrip("\n") for line in handle if line.startswith("sources.")]
    if not kept:
        sys.exit("bump_sources: FAIL no sources lines in %s" % args.check)
    for line in lines[1:]:
        if line not in kept:
            sys.exit("bump_sources: FAIL %s of %s differ from the bumps of %s"
                     % (line.split(" =")[0], args.check, args.def_path))
    print("bump_sources: PASS %s matches %d bumps of %s" % (args.check, bumps, args.def_path))

if __name__ == "__main__":
    main()
