#!/usr/bin/env python3
# ============================================================================
# outline.py : block and partition outlines from synthesized area
# ============================================================================
"""Usage: outline.py OUTDIR --lef LEF... --front NETLIST [--top NETLIST]

Writes outline.tcl, outline.mk and outline.txt into OUTDIR.
"""

import argparse
import math
import os
import re

UTILIZATION = 0.44     # cells of both levels and SRAMs over core less keep-out
PARTITION_UTILIZATION = 0.54  # the partition holds no macros
FROZEN_CORE = (382.32, 191.16)  # core fixed at the RTL freeze, from commit d1de01f
ASPECT = 2.0           # core width over core height
KEEPOUT_SHARE = 0.2    # keep-out side over core height
PLANNED_CELLS = 12500  # um2 of both levels, used until the top is synthesized
ROW = 0.27
SITE = 0.054
MARGIN = 2.16          # die edge to core, 8 rows
PARTITION_MARGIN = 1.08  # partition edge to its core, 4 rows
PARTITION_GAP = 5.4    # core edge to partition, room for port buffers

def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid

def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes

def netlist_area(path, sizes, macros):
    cells = area = macro_area = 0.0
    cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if not match or match.group(1) not in sizes:
                continue
            width, height = sizes[match.group(1)]
            if match.group(1) in macros:
                macro_area += width * height
            else:
                cells += 1
                area += width * height
    return int(cells), area, macro_area

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x64", "fakeram7_128x64"])
    parser.add_argument("--front", required=True)
    parser.add_argument("--top")
    parser.add_argument("--partition-utilization", type=float, default=PARTITION_UTILIZATION)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    front_cells, front_area, _ = netlist_area(args.front, sizes, args.macros)
    if args.top:
        top_cells, top_area, macro_area = netlist_area(args.top, sizes, args.macros)
        source = "synthesized"
    else:
        top_cells, top_area = 0, max(PLANNED_CELLS - front_area, 0.0)
        macro_area = 16 * 16.72 * 42.0 + 4 * 16.72 * 21.6
        source = "planned"

    # Core of aspect 2:1 with a square keep-out of a fifth of its height:
    # 2 H^2 - (H/5)^2 = total / utilization
    # The die is fixed at the freeze, and only the partition follows later
    # synthesis. The derivation stands for a design that has not been frozen.
    total = front_area + top_area + macro_area
    if FROZEN_CORE:
        width, height = FROZEN_CORE
    else:
        height = up(math.sqrt(total / UTILIZATION / (ASPECT - KEEPOUT_SHARE ** 2)), 2 * ROW)
        width = up(ASPECT * height, 4 * SITE)
    keepout = up(KEEPOUT_SHARE * height, 2 * ROW)
    free = width * height - keepout * keepout

    # Partition: the full core height less a gap at each end, and as wide as
    # its own cells need at its own utilization. The top's SRAM channels take
    # the space that this saves.
    part_height = up(height - 2 * PARTITION_GAP, 2 * ROW)
    part_width = up(front_area / args.partition_utilization / part_height, 4 * SITE)

    rows = [
        ("front_cells", front_cells), ("front_area", front_area),
        ("top_cells", top_cells), ("top_area", top_area), ("macro_area", macro_area),
        ("core_width", width), ("core_height", height), ("keepout", keepout),
        ("utilization", total / free),
        ("partition_width", part_width), ("partition_height", part_height),
        ("partition_utilization", front_area / (part_width * part_height)),
        ("margin", MARGIN), ("partition_gap", PARTITION_GAP),
    ]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline.tcl"), "w") as tcl:
        tcl.write(f"# outline from {source} top area\n")
        for name, value in rows:
            tcl.write(f"set ::outline({name}) {value:.4f}\n" if isinstance(value, float)
                      else f"set ::outline({name}) {value}\n")

    die_width, die_height = width + 2 * MARGIN, height + 2 * MARGIN
    settings = [
        ("TOP_DIE_WIDTH", die_width), ("TOP_DIE_HEIGHT", die_height), ("TOP_MARGIN", MARGIN),
        ("TOP_CORE_URX", MARGIN + width), ("TOP_CORE_URY", MARGIN + height),
        ("PARTITION_DIE_WIDTH", part_width), ("PARTITION_DIE_HEIGHT", part_height),
        ("PARTITION_MARGIN", PARTITION_MARGIN),
        ("PARTITION_CORE_URX", part_width - PARTITION_MARGIN),
        ("PARTITION_CORE_URY", part_height - PARTITION_MARGIN),
    ]
    with open(os.path.join(args.out, "outline.mk"), "w") as mk:
        for name, value in settings:
            mk.write(f"{name} = {value:.3f}\n")

    with open(os.path.join(args.out, "outline.txt"), "w") as text:
        text.write(f"top area: {source}\n")
        for name, value in rows:
            text.write(f"{name:24s} {value:12.3f}\n" if isinstance(value, float)
                       else f"{name:24s} {value:12d}\n")


if __name__ == "__main__":
    main()
