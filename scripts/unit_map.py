#!/usr/bin/env python3
# ============================================================================
# unit_map.py : placement picture coloured by unit
# ============================================================================
"""Usage: unit_map.py OUT.png --def TOP.def --lef LEF... [--inner INST=DEF]

Draws each placed cell as a rectangle in the colour of its unit (the first
part of its instance name, as u_outq), macros in grey and the rest, taps,
fill and clock buffers, in dark grey. With --inner, the cells of a
partition's placed DEF are drawn inside that partition's instance, so the
whole block's data flow can be read in one picture. The legend is printed.
"""

import argparse
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
]


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    parts = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                parts.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if die is None:
        sys.exit("unit_map: no DIEAREA in %s" % path)
    return die, parts


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+?)(?:\.|__|\[|$)", name)
    return match.group(1) if match else None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("png")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--inner", action="append", default=[], help="INST=DEF of a partition")
    parser.add_argument("--zoom", type=float, default=3.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, parts = read_def(args.layout)
    cells = []
    for name, master, x, y, orient in parts:
        cells.append((name, master, x, y, orient))
    for item in args.inner:
        instance, path = item.split("=", 1)
        hosts = [p for p in parts if p[0] == instance]
        if not hosts:
            sys.exit("unit_map: no instance %s in %s" % (instance, args.layout))
        _, _, origin_x, origin_y, _ = hosts[0]
        _, inner_parts = read_def(path)
        cells.extend((instance + "/" + n, m, origin_x + x, origin_y + y, o) for n, m, x, y, o in inner_parts)

    width, height = int(die[0] * args.zoom) + 1, int(die[1] * args.zoom) + 1
    pixels = bytearray([255]) * (width * height * 3)
    colours = {}
    legend = {}
    inner_names = {item.split("=", 1)[0] for item in args.inner}

    def fill(x0, y0, x1, y1, rgb):
        left, right = int(x0 * args.zoom), int(x1 * args.zoom)
        bottom, top = int(y0 * args.zoom), int(y1 * args.zoom)
        for row in range(max(bottom, 0), min(max(top, bottom + 1), height)):
            line = (height - 1 - row) * width * 3
            for column in range(max(left, 0), min(max(right, left + 1), width)):
                pixels[line + 3 * column:line + 3 * column + 3] = bytes(rgb)

    # Macros first, then cells over them
    ordered = sorted(cells, key=lambda c: 0 if sizes.get(c[1], (0, 0))[1] > 1.0 else 1)
    for name, master, x, y, orient in ordered:
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if name in inner_names:
            continue
        if cell_height > 1.0:
            rgb = (150, 150, 150)
        else:
            unit = unit_of(name.split("/")[-1])
            if unit is None or master.startswith(("TAP", "FILLER", "DECAP")):
                if master.startswith(("FILLER", "DECAP")):
                    continue
                rgb = (90, 90, 90)
            else:
                if unit not in colours:
                    colours[unit] = PALETTE[len(colours) % len(PALETTE)]
                rgb = colours[unit]
                legend[unit] = legend.get(unit, 0) + 1
        fill(x, y, x + cell_width, y + cell_height, rgb)

    write_png(args.png, width, height, pixels)
    for unit, rgb in colours.items():
        print("%-12s rgb%-16s %6d cells" % (unit, rgb, legend[unit]))


if __name__ == "__main__":
    main()
