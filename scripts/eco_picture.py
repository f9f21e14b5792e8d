"""Layout picture of an ECO: base cells grey, cells that the start lacks red, macros outlined"""

import argparse
import re
import struct
import zlib
from pathlib import Path

import numpy as np


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            kind = re.search(r"CLASS\s+(\w+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def def_components(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    parts = []
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found.group(3))
        if place:
            parts.append((found.group(1), found.group(2), int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    return die, parts


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, parts = def_components(args.def_file)
    _, start_parts = def_components(args.start)
    base = {name for name, *_ in start_parts}
    marked = {name for name, master, *_ in parts if name not in base and not re.match(r"(FILLER|DECAP|TAPCELL)", master)}
    width = int((die[2] - die[0]) / args.resolution) + 1
    height = int((die[3] - die[1]) / args.resolution) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    print(f"eco-picture: {len(parts)} placed components, {len(marked)} marked, {width} x {height} pixels")

    def box(x0, y0, x1, y1):
        columns = slice(max(0, int((x0 - die[0]) / args.resolution)), min(width, int((x1 - die[0]) / args.resolution) + 1))
        rows = slice(max(0, height - 1 - int((y1 - die[1]) / args.resolution)), min(height, height - int((y0 - die[1]) / args.resolution)))
        return rows, columns

    found = 0
    layers = {"base": [], "macro": [], "new": []}
    for name, master, x, y, orient in parts:
        if master not in sizes:
            raise SystemExit(f"eco-picture: no LEF size for {master}")
        w, h, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name in marked:
            layers["new"].append((x, y, x + w, y + h))
            found += 1
        elif kind == "BLOCK":
            layers["macro"].append((x, y, x + w, y + h))
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            layers["base"].append((x, y, x + w, y + h))
    if found != len(marked):
        raise SystemExit(f"eco-picture: {len(marked) - found} marked cells are not in {args.def_file}")

    # draw base cells, macro outlines, then the new cells grown to at least 3 pixels
    for x0, y0, x1, y1 in layers["base"]:
        image[box(x0, y0, x1, y1)] = (110, 110, 110)
    for x0, y0, x1, y1 in layers["macro"]:
        rows, columns = box(x0, y0, x1, y1)
        image[rows.start:rows.stop, [columns.start, columns.stop - 1]] = (60, 140, 220)
        image[[rows.start, rows.stop - 1], columns.start:columns.stop] = (60, 140, 220)
    grow = args.resolution
    for x0, y0, x1, y1 in layers["new"]:
        image[box(x0 - grow, y0 - grow, x1 + grow, y1 + grow)] = (240, 40, 40)
    image[[0, -1], :] = (200, 200, 200)
    image[:, [0, -1]] = (200, 200, 200)
    write_png(args.output, image)
    print(f"eco-picture: wrote {args.output}")


if __name__ == "__main__":
    main()
