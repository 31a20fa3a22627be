#!/usr/bin/env python3
# ============================================================================
# utilization.py : placed utilization over the core less the keep-out
# ============================================================================
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db as ldb
from layout_db import CannotRun

USAGE = ("openroad -python -no_splash -no_init -exit scripts/utilization.py "
         "DEF [--lef extra.lef ...] [--partition-def DEF]")

LIMITS = (40.0, 50.0)


def main():
    parser = argparse.ArgumentParser(prog="utilization.py", usage=USAGE)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition-def", action="append", default=[])
    args = parser.parse_args()

    lefs = ldb.block_lefs(args.def_path, args.lef)
    layout = ldb.Layout(args.def_path, lefs)
    partition_paths = ldb.partition_defs(layout, args.partition_def)
    partitions = [ldb.Layout(path, lefs) for path in partition_paths]
    top = layout.name == ldb.TOP
    u = ldb.utilization(layout, partitions, keepout=top)

    rows = [
        ("standard cells", "%d" % u["count"]),
        ("cell area", "%.1f um2" % u["cells"]),
        ("of which taps", "%.1f um2" % u["taps"]),
        ("partition cells", "%.1f um2" % u["partition"]),
        ("SRAM area", "%.1f um2" % u["srams"]),
        ("core area", "%.1f um2" % u["core"]),
        ("keep-out", "%.1f um2" % u["keepout"]),
    ]
    print("design %s from %s" % (layout.name, args.def_path))
    for path in partition_paths:
        print("  partition DEF %s" % path)
    for name, value in rows:
        print("  %-16s %14s" % (name, value))

    report = ldb.Report()
    if top:
        ok = LIMITS[0] <= u["figure"] <= LIMITS[1]
        report.check("utilization", ok, ldb.utilization_text(u) + ", want %.0f to %.0f%%" % LIMITS)
    else:
        report.check("utilization", True, ldb.utilization_text(u) + ", no limit below the top")
    return report.finish()


if __name__ == "__main__":
    ldb.run(main)
