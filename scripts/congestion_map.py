#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route overflow drawn over the placement
# ============================================================================
"""Usage: congestion_map.py OUT.png --def LAYOUT.def --lef LEF... --report CONGESTION.rpt

Draws the placed cells in light grey and macros in mid grey, and each gcell
edge that the global router's congestion report lists as over capacity as
a red square of 3 um, darker the more tracks it is over. Prints the edges
by the unit that owns most of their nets. A report without a parsable
entry, or a line of an entry that cannot be read, fails the script.
"""

import argparse
import collections
import re
import sys

from unit_map import lef_sizes, read_def, unit_of, write_png

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n"
    r"\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S*)")


def read_report(path):
    text = open(path).read()
    entries = []
    for match in ENTRY.finditer(text):
        kind, sources, capacity, usage, over, x0, y0, x1, y1, _ = match.groups()
        nets = [s[4:] for s in sources.split() if s.startswith("net:")]
        entries.append((kind, nets, int(capacity), int(usage), int(over),
                        (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    if text.count("violation type:") != len(entries):
        sys.exit("congestion_map: %d of %d entries of %s could not be read"
                 % (text.count("violation type:") - len(entries), text.count("violation type:"), path))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("png")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--zoom", type=float, default=3.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, parts = read_def(args.layout)
    entries = read_report(args.report)

    width, height = int(die[0] * args.zoom) + 1, int(die[1] * args.zoom) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, rgb):
        left, right = int(x0 * args.zoom), int(x1 * args.zoom)
        bottom, top = int(y0 * args.zoom), int(y1 * args.zoom)
        for row in range(max(bottom, 0), min(max(top, bottom + 1), height)):
            line = (height - 1 - row) * width * 3
            for column in range(max(left, 0), min(max(right, left + 1), width)):
                pixels[line + 3 * column:line + 3 * column + 3] = bytes(rgb)

    for name, master, x, y, orient in parts:
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAP")):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        rgb = (150, 150, 150) if cell_height > 1.0 else (215, 215, 215)
        fill(x, y, x + cell_width, y + cell_height, rgb)

    units = collections.Counter()
    for kind, nets, capacity, usage, over, x, y in entries:
        shade = max(0, 200 - 80 * (over - 1))
        fill(x - 1.5, y - 1.5, x + 1.5, y + 1.5, (255 if over == 1 else 200, shade // 2, shade // 2))
        owners = collections.Counter(unit_of(n) or "other" for n in nets)
        units[owners.most_common(1)[0][0] if owners else "none"] += 1

    write_png(args.png, width, height, pixels)
    print("edges over capacity %d, most tracks over %d"
          % (len(entries), max((e[4] for e in entries), default=0)))
    for unit, count in units.most_common():
        print("  %-12s %4d" % (unit, count))


if __name__ == "__main__":
    main()
