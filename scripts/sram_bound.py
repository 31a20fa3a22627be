#!/usr/bin/env python3
# ============================================================================
# sram_bound.py : the kit's own corner scaling, the bound for the SRAM views
# ============================================================================
#
# The SRAM macros have typical views only (0.7 V, 25 C). Their delays and
# checks at SS and FF are bounded by how the kit's own cells move between
# its TT view and its SS and FF views. This script reads the kit's Liberty
# at the three corners and compares, table point by table point, the cells
# that do what a macro's read and capture do: registers (clock to output,
# setup and hold) and buffers and inverters of every size (the read's
# decoder, word line and output driver), in the three Vt flavours the flow
# uses.
#
# It prints, for each group and for all of them, the least and greatest
# ratio of SS to TT and of FF to TT over every table point of 40 ps or more
# at TT, and exits 1 if a cell, a table or a point is missing or unparsed.
#
#   python3 scripts/sram_bound.py [LIB_DIR]
#
# LIB_DIR defaults to the flow's ASAP7 NLDM folder
# ($FLOW_HOME/platforms/asap7/lib/NLDM).

import gzip
import os
import re
import sys

VTS = ["L", "R", "SL"]
VT_TAG = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Kit cells compared, by library and base name
GROUPS = {
    "register clock to output": ("SEQ", ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3"], "delay"),
    "register setup and hold":  ("SEQ", ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3"], "check"),
    "buffers and inverters":    ("INVBUF", ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx6f",
                                            "BUFx8", "BUFx10", "BUFx12", "BUFx12f", "BUFx16f",
                                            "BUFx24", "INVx1", "INVx2", "INVx3", "INVx4",
                                            "INVx5", "INVx6", "INVx8", "INVx11", "INVx13"],
                                 "delay"),
}

# Points below the macros' smallest figure (50 ps setup and hold) are left
# out: near zero a ratio says nothing about scaling.
SMALLEST = 40.0

DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def lib_path(lib_dir, family, vt, corner):
    names = [n for n in os.listdir(lib_dir)
             if n.startswith("asap7sc7p5t_%s_%s_%s_nldm" % (family, VT_TAG[vt], corner))
             and ".lib" in n]
    if len(names) != 1:
        sys.exit("sram_bound: expected one %s %s %s library in %s, found %s"
                 % (family, VT_TAG[vt], corner, lib_dir, names))
    return os.path.join(lib_dir, names[0])


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as f:
        return f.read()


def cell_body(text, name):
    m = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not m:
        return None
    depth, i = 1, m.end()
    while depth:
        c = text[i]
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
        i += 1
    return text[m.end():i - 1]


def tables(body, kinds):
    """Every table of the given kinds, keyed by (pin, related pin, timing
    type, kind, ordinal), each as a list of floats."""
    out = {}
    for pm in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = pm.group(1)
        # the pin's group ends where the next pin group starts
        nxt = re.compile(r"\bpin\s*\(").search(body, pm.end())
        seg = body[pm.end():nxt.start() if nxt else len(body)]
        for tm in re.finditer(r"\btiming\s*\(\s*\)\s*\{", seg):
            tn = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(seg, tm.end())
            tseg = seg[tm.end():tn.start() if tn else len(seg)]
            rel = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", tseg)
            ttype = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", tseg)
            for kind in kinds:
                for n, km in enumerate(re.finditer(r"\b%s\s*\(\s*\w*\s*\)\s*\{" % kind, tseg)):
                    vm = re.search(r"values\s*\(([^;]*)\)\s*;", tseg[km.end():])
                    if not vm:
                        sys.exit("sram_bound: %s without values" % kind)
                    nums = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", vm.group(1))]
                    key = (pin, rel.group(1) if rel else "", ttype.group(1) if ttype else "", kind, n)
                    out[key] = nums
    return out


def main():
    lib_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    cache = {}
    results = {}
    for group, (family, bases, what) in GROUPS.items():
        kinds = DELAY_TABLES if what == "delay" else CHECK_TABLES
        ss_r, ff_r = [], []
        for vt in VTS:
            texts = {}
            for corner in ("TT", "SS", "FF"):
                p = lib_path(lib_dir, family, vt, corner)
                if p not in cache:
                    cache[p] = read(p)
                texts[corner] = cache[p]
            for base in bases:
                name = "%s_ASAP7_75t_%s" % (base, vt)
                bodies = {c: cell_body(t, name) for c, t in texts.items()}
                if any(b is None for b in bodies.values()):
                    sys.exit("sram_bound: cell %s missing at a corner" % name)
                tabs = {c: tables(b, kinds) for c, b in bodies.items()}
                if not tabs["TT"]:
                    sys.exit("sram_bound: no %s tables in %s" % (what, name))
                for key, tt in tabs["TT"].items():
                    for corner, acc in (("SS", ss_r), ("FF", ff_r)):
                        other = tabs[corner].get(key)
                        if other is None or len(other) != len(tt):
                            sys.exit("sram_bound: %s %s differs at %s" % (name, key, corner))
                        if key[2] == "min_pulse_width":
                            continue
                        for a, b in zip(tt, other):
                            if a >= SMALLEST:
                                acc.append(b / a)
        if not ss_r or not ff_r:
            sys.exit("sram_bound: no points for %s" % group)
        results[group] = (ss_r, ff_r)

    print("%-28s %8s %8s %8s %8s %7s" % ("group", "SS min", "SS max", "FF min", "FF max", "points"))
    all_ss, all_ff = [], []
    for group, (ss_r, ff_r) in results.items():
        all_ss += ss_r
        all_ff += ff_r
        print("%-28s %8.3f %8.3f %8.3f %8.3f %7d"
              % (group, min(ss_r), max(ss_r), min(ff_r), max(ff_r), len(ss_r)))
    print("%-28s %8.3f %8.3f %8.3f %8.3f %7d"
          % ("all", min(all_ss), max(all_ss), min(all_ff), max(all_ff), len(all_ss)))


if __name__ == "__main__":
    main()
