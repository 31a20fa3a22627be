#!/usr/bin/env python3
# ============================================================================
# vt_share.py : share of SLVT cells in a netlist or DEF
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db as ldb
from layout_db import CannotRun

USAGE = ("openroad -python -no_splash -no_init -exit scripts/vt_share.py "
         "NETLIST_OR_DEF [--lef extra.lef ...] [--top MODULE]")

LIMIT = 32.0
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def top_module(path):
    with open(path, errors="replace") as f:
        text = f.read()
    defined = re.findall(r"^\s*module\s+([A-Za-z_][^\s(#;]*)", text, re.M)
    used = {name for name in defined
            if re.search(r"^\s*%s\s+[^\s(]+\s*\(" % re.escape(name), text, re.M)}
    tops = [name for name in defined if name not in used]
    if len(tops) != 1:
        raise CannotRun("cannot tell the top module of %s (%s), give --top" % (path, " ".join(tops) or "none"))
    return tops[0]


def netlist_lefs(path, given):
    """Extra LEFs as given, else the flow's abstract where the netlist leaves txu_front undefined."""
    if given or not os.path.isfile(path) or not os.path.isfile(ldb.PARTITION_LEF):
        return list(given)
    with open(path, errors="replace") as f:
        text = f.read()
    placed = re.search(r"^\s*%s\s" % ldb.PARTITION, text, re.M)
    defined = re.search(r"^\s*module\s+%s\b" % ldb.PARTITION, text, re.M)
    return [ldb.PARTITION_LEF] if placed and not defined else []


def netlist_masters(path, lefs, top):
    import openroad

    ldb.need_file(path, "netlist")
    paths = [os.path.join(ldb.platform_dir(), "lef", name) for name in ldb.PLATFORM_LEFS] + list(lefs)
    for lef in paths:
        ldb.need_file(lef, "LEF")
    top = top or top_module(path)
    with ldb.tool_log() as log:
        tech = openroad.Tech()
        for lef in paths:
            tech.readLef(lef)
        design = openroad.Design(tech)
        design.readVerilog(path)
        design.link(top)
        block = design.getBlock()
    if block is None:
        raise CannotRun("netlist %s not linked: %s" % (path, "; ".join(ldb.log_errors(log)) or "see the netlist"))
    # The database goes with the Tech object, so both are handed back.
    return top, [inst.getMaster() for inst in block.getInsts()], (tech, design)


def main():
    parser = argparse.ArgumentParser(prog="vt_share.py", usage=USAGE)
    parser.add_argument("path", metavar="NETLIST_OR_DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top")
    args = parser.parse_args()

    if args.path.endswith(".def"):
        layout = ldb.Layout(args.path, ldb.block_lefs(args.path, args.lef))
        name, masters = layout.name, [inst.getMaster() for inst in layout.insts]
    else:
        name, masters, keep = netlist_masters(args.path, netlist_lefs(args.path, args.lef), args.top)
    if not masters:
        raise CannotRun("%s holds no instances" % args.path)

    counts = Counter()
    left_out = Counter()
    for master in masters:
        if ldb.is_macro(master):
            left_out["macros"] += 1
        elif ldb.is_physical(master):
            left_out["fill, tap and decap"] += 1
        elif ldb.is_standard(master):
            counts[ldb.flavour(master.getName()) or "other"] += 1
        else:
            left_out["other masters"] += 1
    total = sum(counts.values())
    if total == 0:
        raise CannotRun("%s holds no standard cells" % args.path)

    print("design %s" % name)
    for key in ("SL", "L", "R", "other"):
        if counts[key] or key != "other":
            print("  %-6s %9d  %5.1f%%" % (NAMES.get(key, key), counts[key], 100.0 * counts[key] / total))
    print("  %-6s %9d" % ("total", total))
    for key, count in sorted(left_out.items()):
        print("  left out: %d %s" % (count, key))

    share = 100.0 * counts["SL"] / total
    report = ldb.Report()
    report.check("vt_share", share <= LIMIT, "SLVT %.1f%% of %d standard cells, limit %.0f%%" % (share, total, LIMIT))
    return report.finish()


if __name__ == "__main__":
    ldb.run(main)
