#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static drop map of one supply net
# ============================================================================
"""Usage: drop_map.py VOLTAGE_CSV OUT.png --supply V [--scale MV] [--size W H]

Reads the instance voltages that the drop analysis writes (one row per
supply pin: instance, terminal, layer, x, y, voltage) and draws the worst
drop in each 1 um square. The colour runs from blue at no drop through
green and yellow to red at --scale millivolts; squares over the limit of
2.5% of 0.7 V are drawn white. Squares without a supply pin stay black,
and each SRAM shows as a 7 um square at the point where its drop is read.
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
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
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="net voltage, 0 for ground")
    parser.add_argument("--scale", type=float, default=25.0, help="millivolts at full red")
    parser.add_argument("--limit", type=float, default=17.5, help="millivolts drawn white")
    parser.add_argument("--size", type=int, nargs=2, default=(387, 196), help="die in um")
    parser.add_argument("--zoom", type=int, default=3)
    args = parser.parse_args()

    width, height = args.size
    worst = {}
    count = 0
    with open(args.csv) as table:
        for row in csv.DictReader(table):
            x = int(float(row["X location"]))
            y = int(float(row["Y location"]))
            drop = abs(float(row["Voltage"]) - args.supply) * 1000.0
            # An SRAM reports one point, which is widened to stay visible
            reach = 3 if "u_macro" in row["Instance"] else 0
            for key in [(x + dx, y + dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)]:
                if drop > worst.get(key, -1.0):
                    worst[key] = drop
            count += 1
    if not count:
        sys.exit("drop_map: no rows in %s" % args.csv)

    rows = []
    for y in range(height - 1, -1, -1):
        line = []
        for x in range(width):
            drop = worst.get((x, y))
            if drop is None:
                rgb = (0, 0, 0)
            elif drop > args.limit:
                rgb = (255, 255, 255)
            else:
                rgb = colour(drop / args.scale)
            line.extend(rgb * args.zoom)
        rows.extend([line] * args.zoom)
    write_png(args.png, width * args.zoom, height * args.zoom, rows)
    print("drop map: %d pins, worst %.1f mV, %s" % (count, max(worst.values()), args.png))


if __name__ == "__main__":
    main()
