#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db as ldb
from layout_db import CannotRun

USAGE = ("openroad -python -no_splash -no_init -exit scripts/check_floorplan.py "
         "LEVEL DEF [--lef extra.lef ...] [--config flow/LEVEL/config.mk] [--partition-def DEF]")

EDGE_TOLERANCE = 1.0
ASPECT = (1.8, 2.2)
UTILIZATION = (40.0, 50.0)
CHAINS = {ldb.TOP: 16, ldb.PARTITION: 8}
PARTITION_CHAINS = 8
BALANCE = 0.10
FIXED = ("FIRM", "LOCKED")


# ----------------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------------
def check_die(report, layout, top):
    w, h = ldb.width(layout.die), ldb.height(layout.die)
    ratio = w / h
    detail = "die %.2f x %.2f um, width over height %.2f" % (w, h, ratio)
    if not top:
        report.check("die_aspect", True, detail + " (no target for the partition)")
        return
    ok = ASPECT[0] <= ratio <= ASPECT[1]
    report.check("die_aspect", ok, detail + ", want %.1f to %.1f with long edges north and south" % ASPECT)


def check_utilization(report, layout, top, partitions, trouble):
    try:
        if trouble:
            raise trouble
        u = ldb.utilization(layout, partitions, keepout=top)
    except CannotRun as err:
        report.cannot("utilization", err)
        return
    text = ldb.utilization_text(u)
    if not top:
        report.check("utilization", True, text + ", no limit for the partition")
        return
    ok = UTILIZATION[0] <= u["figure"] <= UTILIZATION[1]
    report.check("utilization", ok, text + ", want %.0f to %.0f%%" % UTILIZATION)


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
def check_keepout(report, layout):
    square, blockage = ldb.find_keepout(layout)
    low, high = ldb.keepout_sides(layout)
    misses = []

    if blockage is None:
        misses.append("no placement blockage of side %.2f to %.2f um at the core's northeast corner" % (low, high))
    elif blockage.isSoft() or blockage.getMaxDensity() > 0:
        misses.append("placement blockage %s is soft or partial" % ldb.fmt_rect(square))

    routed = set()
    for obstruction in layout.block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        rect = layout.rect(box)
        if layer is not None and ldb.is_keepout(layout, rect) and ldb.area(ldb.overlap(rect, square)) >= 0.98 * ldb.area(square):
            routed.add(layer.getName())
    missing = [name for name in ldb.SIGNAL_LAYERS if name not in routed]
    if missing:
        misses.append("no routing blockage on %s" % " ".join(missing))

    inside = [inst.getName() for inst in layout.insts if ldb.overlaps(layout.inst_rect(inst), square)]
    if inside:
        misses.append("cells or macros inside: %d (%s)" % (len(inside), " ".join(inside[:4])))

    # The supply grid on M8 and M9 passes over the keep-out, so its pins there are allowed.
    corner = (square[0], square[1], layout.die[2], layout.die[3])
    limit = layout.layer_level(ldb.SIGNAL_LAYERS[-1])
    pins = []
    for bterm in layout.block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()
                 if not (supply and box.getTechLayer().getRoutingLevel() > limit)]
        if any(ldb.overlaps(layout.rect(box), corner) for box in boxes):
            pins.append(bterm.getName())
    if pins:
        misses.append("pins in the northeast corner: %d (%s)" % (len(pins), " ".join(pins[:4])))

    detail = "%.2f x %.2f um at %s" % (ldb.width(square), ldb.height(square), ldb.fmt_rect(square))
    if misses:
        report.check("keepout", False, detail + ": " + "; ".join(misses))
    else:
        report.check("keepout", True, detail + ", placement and M1 to M7 blocked, no cell or pin inside")


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
TOP_SIDES = [
    ("quad_*", ("quad_*",), "W", None),
    ("filter_*", ("filter_*",), "E", "south"),
    ("miss_* fill_*", ("miss_*", "fill_*"), "N", "west"),
    ("s_axi_* clocks resets scan_*", ("s_axi_*", "clk", "rst_n", "axi_clk", "axi_rst_n", "scan_*"), "S", None),
]
PARTITION_SIDES = [
    ("quad_*", ("quad_*",), "W", None),
]


def pin_side(layout, bterm):
    rects = []
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        rects += [layout.rect(box) for box in bpin.getBoxes()]
    if not rects:
        return "unplaced", None
    r = (min(x[0] for x in rects), min(x[1] for x in rects), max(x[2] for x in rects), max(x[3] for x in rects))
    die = layout.die
    gaps = {"W": r[0] - die[0], "E": die[2] - r[2], "S": r[1] - die[1], "N": die[3] - r[3]}
    side = min(gaps, key=gaps.get)
    if gaps[side] > EDGE_TOLERANCE:
        return "inside", r
    return side, r


def check_pins(report, layout, top):
    rules = TOP_SIDES if top else PARTITION_SIDES
    square = ldb.find_keepout(layout)[0]
    counts = Counter()
    others = Counter()
    misses = []
    signal = [b for b in layout.block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    if not signal:
        report.cannot("pin_sides", "no signal pins in the DEF")
        return

    for bterm in signal:
        name = bterm.getName()
        side, r = pin_side(layout, bterm)
        rule = next((x for x in rules if ldb.matches(name, x[1])), None)
        if rule is None:
            if top:
                misses.append("%s has no assigned side (on %s)" % (name, side))
            else:
                base = ldb.port_base(name)
                others["%s %s" % (base.split("_")[0] + "_*" if "_" in base else base, side)] += 1
            continue
        label, patterns, want, limit = rule
        if side != want:
            misses.append("%s on %s, want %s" % (name, side, want))
        elif limit == "south" and r[3] > square[1]:
            misses.append("%s at y %.2f, not south of the keep-out" % (name, r[3]))
        elif limit == "west" and r[2] > square[0]:
            misses.append("%s at x %.2f, not west of the keep-out" % (name, r[2]))
        else:
            counts["%s %s" % (label, want)] += 1

    detail = ", ".join("%s %d" % item for item in sorted(counts.items()))
    if others:
        detail += "; others " + ", ".join("%s %d" % item for item in sorted(others.items()))
    if misses:
        more = " and %d more" % (len(misses) - 6) if len(misses) > 6 else ""
        report.check("pin_sides", False, "; ".join(misses[:6]) + more)
    else:
        report.check("pin_sides", True, "%d pins: %s" % (len(signal), detail))


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def macro_pin_side(layout, inst):
    """Edge of the placed macro that its signal pins sit on."""
    r = layout.inst_rect(inst)
    votes = Counter()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        p = layout.rect(iterm.getBBox())
        gaps = {"W": p[0] - r[0], "E": r[2] - p[2], "S": p[1] - r[1], "N": r[3] - p[3]}
        side = min(gaps, key=gaps.get)
        if gaps[side] < 0.5:
            votes[side] += 1
    if not votes:
        return "?"
    side, count = votes.most_common(1)[0]
    return side if count >= 0.9 * sum(votes.values()) else "mixed"


def check_macros_fixed(report, layout):
    macros = [i for i in layout.insts if ldb.is_macro(i.getMaster())]
    loose = ["%s %s" % (i.getName(), i.getPlacementStatus()) for i in macros
             if i.getPlacementStatus() not in FIXED]
    if not macros:
        report.check("macros_fixed", True, "no macros")
    elif loose:
        report.check("macros_fixed", False, "%d of %d not FIXED: %s" % (len(loose), len(macros), ", ".join(loose[:6])))
    else:
        report.check("macros_fixed", True, "%d macros FIXED" % len(macros))


def rows_by_y(layout, insts):
    """Group macros whose centres lie within half a macro height of each other."""
    items = sorted(insts, key=lambda i: layout.inst_rect(i)[1])
    rows = []
    for inst in items:
        r = layout.inst_rect(inst)
        centre = (r[1] + r[3]) / 2
        if rows and abs(centre - rows[-1][0]) < ldb.height(r) / 2:
            rows[-1][1].append(inst)
        else:
            rows.append([centre, [inst]])
    return rows


def check_data_macros(report, layout):
    data = [i for i in layout.insts if i.getMaster().getName() == ldb.DATA_MACRO]
    misses = []
    if len(data) != 16:
        misses.append("%d %s, want 16" % (len(data), ldb.DATA_MACRO))
    rows = rows_by_y(layout, data)
    if len(rows) != 2 or any(len(members) != 8 for _, members in rows):
        misses.append("rows of %s, want two rows of 8" % (" and ".join(str(len(m)) for _, m in rows) or "none"))
    middle = (layout.core[1] + layout.core[3]) / 2
    if len(rows) == 2 and not rows[0][0] < middle < rows[1][0]:
        misses.append("rows at y %.1f and %.1f do not straddle the core centre %.1f" % (rows[0][0], rows[1][0], middle))

    for centre, members in rows:
        members.sort(key=lambda i: layout.inst_rect(i)[0])
        sides = [macro_pin_side(layout, i) for i in members]
        rects = [layout.inst_rect(i) for i in members]
        for k, inst in enumerate(members):
            label = "%s (row at y %.1f)" % (inst.getName(), centre)
            if sides[k] == "E":
                partner, back = k + 1, "W"
            elif sides[k] == "W":
                partner, back = k - 1, "E"
            else:
                misses.append("%s pins face %s" % (label, sides[k]))
                continue
            if not 0 <= partner < len(members):
                misses.append("%s pins face the row end" % label)
                continue
            left, right = sorted((k, partner))
            gap = rects[right][0] - rects[left][2]
            if sides[partner] != back:
                misses.append("%s faces %s, whose pins face %s" % (label, members[partner].getName(), sides[partner]))
            elif gap <= 0:
                misses.append("%s abuts %s with no pin channel" % (label, members[partner].getName()))

    if misses:
        more = " and %d more" % (len(misses) - 6) if len(misses) > 6 else ""
        report.check("data_macros", False, "; ".join(misses[:6]) + more)
    else:
        report.check("data_macros", True, "two rows of 8 at y %.1f and %.1f, in mirrored pairs around pin channels"
                     % (rows[1][0], rows[0][0]))


def check_tag_macros(report, layout):
    tags = [i for i in layout.insts if i.getMaster().getName() == ldb.TAG_MACRO]
    misses = []
    if len(tags) != 4:
        misses.append("%d %s, want 4" % (len(tags), ldb.TAG_MACRO))
    if not tags:
        report.check("tag_macros", False, misses[0])
        return
    rects = [layout.inst_rect(i) for i in tags]
    west = min(r[0] for r in rects)
    spread = max(r[0] for r in rects) - west
    if spread > EDGE_TOLERANCE:
        misses.append("west edges spread over %.2f um, not one column" % spread)
    for inst in tags:
        side = macro_pin_side(layout, inst)
        if side != "E":
            misses.append("%s pins face %s" % (inst.getName(), side))

    detail = "column of %d at x %.2f" % (len(tags), west)
    for block in [i for i in layout.insts if ldb.is_macro(i.getMaster()) and not ldb.is_sram(i.getMaster())]:
        edge = layout.inst_rect(block)[2]
        if west < edge:
            misses.append("column starts west of the east edge of %s (x %.2f)" % (block.getName(), edge))
        else:
            detail += ", %.2f um east of %s" % (west - edge, block.getName())
    if misses:
        report.check("tag_macros", False, "; ".join(misses[:6]))
    else:
        report.check("tag_macros", True, detail + ", pins east")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def signal_terms(master, direction):
    return [m for m in master.getMTerms()
            if m.getIoType() == direction and m.getSigType() not in ("POWER", "GROUND")]


REPEATERS = {}


def is_repeater(master):
    name = master.getName()
    if name not in REPEATERS:
        REPEATERS[name] = (not ldb.is_macro(master) and len(signal_terms(master, "INPUT")) == 1
                           and len(signal_terms(master, "OUTPUT")) == 1)
    return REPEATERS[name]


def is_port(term):
    return type(term).__name__ == "dbBTerm"


def is_scan_flop(master):
    return master.getName().startswith("SDF") and master.findMTerm("SI") is not None


def is_flop(master):
    return master.getName().startswith(("DFF", "SDF"))


def output_nets(inst):
    return [it.getNet() for it in inst.getITerms()
            if it.getIoType() == "OUTPUT" and it.getSigType() not in ("POWER", "GROUND") and it.getNet()]


def loads(net):
    """Input pins and output ports reached from net through buffers and inverters."""
    found, stack, seen = [], [net], set()
    while stack:
        current = stack.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if is_repeater(inst.getMaster()):
                stack += output_nets(inst)
            else:
                found.append(iterm)
        found += [b for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
    return found


SOURCES = {}


def source(net, through_gates=False):
    key = (net.getBlock().getName(), net.getId(), through_gates)
    if key not in SOURCES:
        SOURCES[key] = find_source(net, through_gates)
    return SOURCES[key]


def find_source(net, through_gates):
    """Input port that drives net through buffers, inverters and clock gates."""
    for _ in range(256):
        ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [it for it in net.getITerms() if it.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if is_repeater(master):
            pin = signal_terms(master, "INPUT")[0].getName()
        elif through_gates and master.findMTerm("GCLK") and master.findMTerm("CLK"):
            pin = "CLK"
        else:
            return None
        net = inst.findITerm(pin).getNet()
        if net is None:
            return None
    return None


def trace_chain(layout, port):
    """Follow one chain from a scan_in port; return (flops, through, end, error)."""
    flops, through, seen = [], [], set()
    net = port.getNet()
    while net is not None:
        ends = loads(net)
        outs = [e for e in ends if is_port(e) and ldb.port_base(e.getName()) == "scan_out"]
        steps = [e for e in ends if not is_port(e) and (
            (is_scan_flop(e.getInst().getMaster()) and e.getMTerm().getName() == "SI") or
            (ldb.is_macro(e.getInst().getMaster()) and ldb.port_base(e.getMTerm().getName()) == "scan_in"))]
        if outs and not steps:
            return flops, through, outs[0].getName(), None
        if len(steps) != 1 or outs:
            where = flops[-1].getName() if flops else port.getName()
            what = "no scan input" if not steps else "%d scan inputs" % (len(steps) + len(outs))
            return flops, through, None, "after %s the chain reaches %s" % (where, what)
        iterm = steps[0]
        inst = iterm.getInst()
        if inst.getId() in seen and not ldb.is_macro(inst.getMaster()):
            return flops, through, None, "loops back to %s" % inst.getName()
        seen.add(inst.getId())
        if ldb.is_macro(inst.getMaster()):
            pin = iterm.getMTerm().getName().replace("scan_in", "scan_out", 1)
            out = inst.findITerm(pin)
            through.append((inst, iterm.getMTerm().getName()))
            net = out.getNet() if out else None
            if net is None:
                return flops, through, None, "%s/%s is not connected" % (inst.getName(), pin)
            continue
        flops.append(inst)
        nets = output_nets(inst)
        if not nets:
            return flops, through, None, "ends at %s, which drives nothing" % inst.getName()
        if len(nets) > 1:
            return flops, through, None, "%s has %d output nets" % (inst.getName(), len(nets))
        net = nets[0]
    return flops, through, None, "net missing at %s" % port.getName()


def clock_of(flops):
    roots = set()
    for inst in flops:
        pin = inst.findITerm("CLK")
        net = pin.getNet() if pin else None
        roots.add(source(net, through_gates=True) if net else None)
    return roots


def partition_lengths(chains, partitions):
    """Length and top-level clock of each chain inside a partition, where its DEF is at hand."""
    by_name = {p.name: p for p in partitions}
    found, unseen, errors = [], 0, []
    for name, _, _, through in chains:
        inst, pin = through[0]
        inner = by_name.get(inst.getMaster().getName())
        port = inner.block.findBTerm(pin) if inner else None
        if port is None:
            unseen += 1
            continue
        flops, _, _, error = trace_chain(inner, port)
        if error:
            errors.append("%s in %s: %s" % (pin, inner.name, error))
            continue
        clocks = set()
        for root in clock_of(flops):
            outer = inst.findITerm(root) if root else None
            clocks.add(source(outer.getNet(), through_gates=True) if outer and outer.getNet() else None)
        found.append((name, flops, clocks))
    return found, unseen, errors


def check_scan(report, layout, level, partitions):
    ports = [b for b in layout.block.getBTerms()
             if ldb.port_base(b.getName()) == "scan_in" and b.getIoType() == "INPUT"]
    index = lambda b: int(re.sub(r"\D", "", b.getName()) or 0)
    ports.sort(key=index)
    scan_flops = [i for i in layout.insts if is_scan_flop(i.getMaster())]
    plain_flops = [i for i in layout.insts if is_flop(i.getMaster()) and not is_scan_flop(i.getMaster())]
    if not ports:
        for name in ("scan_chains", "scan_clocks", "scan_coverage", "scan_balance"):
            report.cannot(name, "no scan_in ports")
        return

    chains, errors = [], []
    for port in ports:
        flops, through, end, error = trace_chain(layout, port)
        if error:
            errors.append("%s: %s" % (port.getName(), error))
        else:
            chains.append((port.getName(), end, flops, through))

    partition_chains = [c for c in chains if c[3]]
    own_chains = [c for c in chains if not c[3]]
    want = CHAINS.get(level, len(ports))
    want_through = PARTITION_CHAINS if level == ldb.TOP else 0
    detail = "chains %d" % len(chains)
    if level == ldb.TOP:
        detail += " (%d through the partition, %d at this level)" % (len(partition_chains), len(own_chains))
    misses = list(errors)
    if len(chains) != want:
        misses.append("complete chains %d, want %d" % (len(chains), want))
    if len(partition_chains) != want_through:
        misses.append("chains through the partition %d, want %d" % (len(partition_chains), want_through))
    if misses:
        report.check("scan_chains", False, detail + ": " + "; ".join(misses[:6]))
    else:
        report.check("scan_chains", True, detail + ", scan_in to scan_out")

    # clocks
    inner, unseen, inner_errors = partition_lengths(partition_chains, partitions)
    here = {name: flops for name, _, flops, _ in partition_chains}
    members = [(name, flops, clock_of(flops)) for name, _, flops, _ in own_chains]
    for name, flops, clocks in inner:
        tail = here[name]
        members.append((name, flops + tail, clocks | clock_of(tail) if tail else clocks))
    domains = defaultdict(list)
    mixed = list(inner_errors)
    for name, flops, clocks in members:
        if not flops:
            mixed.append("%s holds no flops" % name)
        elif len(clocks) != 1 or None in clocks:
            mixed.append("%s holds %s" % (name, " ".join(sorted(str(c) for c in clocks))))
        else:
            domains[next(iter(clocks))].append((name, len(flops)))
    summary = ", ".join("%d on %s" % (len(v), k) for k, v in sorted(domains.items()))
    if unseen:
        summary += ", %d inside the partition not seen without its placed DEF" % unseen
    if mixed:
        report.check("scan_clocks", False, "; ".join(mixed[:6]))
    else:
        report.check("scan_clocks", True, "one clock a chain: " + (summary or "no chains"))

    # coverage
    chained = {f.getId() for c in chains for f in c[2]}
    missing = [i.getName() for i in scan_flops if i.getId() not in chained]
    detail = "%d scan flops, %d other flops" % (len(scan_flops), len(plain_flops))
    if missing:
        report.check("scan_coverage", False, "%s, %d off every chain (%s)" %
                     (detail, len(missing), " ".join(missing[:4])))
    else:
        report.check("scan_coverage", True, detail + ", every scan flop on a chain")

    # balance
    spans = []
    worst = 0.0
    for clock, lengths_of in sorted(domains.items()):
        lengths = [n for _, n in lengths_of]
        spread = (max(lengths) - min(lengths)) / float(max(lengths))
        worst = max(worst, spread)
        spans.append("%s %d to %d" % (clock, min(lengths), max(lengths)))
    unmeasured = ", %d partition chains unmeasured" % unseen if unseen else ""
    if not spans:
        report.check("scan_balance", True, "no chains" + unmeasured)
    else:
        report.check("scan_balance", worst <= BALANCE, "lengths by clock %s, spread %.1f%%, limit %.0f%%%s" %
                     (", ".join(spans), 100 * worst, 100 * BALANCE, unmeasured))

    # scan enable. A clock gate in front of an SRAM macro is shut in shift
    # by scan_en in its enable (design specification, section 10.1), so its
    # test enable must be tied low instead.
    pins = [it for i in layout.insts for it in i.getITerms()
            if it.getMTerm().getName() == "SE" and not ldb.is_macro(i.getMaster())]
    pins += [it for i in layout.insts if ldb.is_macro(i.getMaster()) for it in i.getITerms()
             if it.getMTerm().getName() == "scan_en"]
    macro_gates = [it for it in pins if drives_macro_clock(it.getInst())]
    pins = [it for it in pins if it not in macro_gates]
    astray = [it for it in pins if not it.getNet() or source(it.getNet()) != "scan_en"]
    untied = [it for it in macro_gates if not tied_low(it)]
    if not pins:
        report.cannot("scan_enable", "no SE pins")
    elif astray or untied:
        names = ["%s/%s" % (it.getInst().getName(), it.getMTerm().getName()) for it in (astray + untied)[:4]]
        report.check("scan_enable", False, "%d of %d enable pins not on scan_en, %d of %d SRAM clock gates' "
                     "test enables not tied low (%s)" %
                     (len(astray), len(pins), len(untied), len(macro_gates), " ".join(names)))
    else:
        report.check("scan_enable", True, "%d enable pins of flops, clock gates and blocks on scan_en, "
                     "%d SRAM clock gates' test enables tied low" % (len(pins), len(macro_gates)))


def drives_macro_clock(inst):
    """True for a clock gate whose output clocks a macro."""
    gclk = inst.findITerm("GCLK")
    if gclk is None or not gclk.getNet():
        return False
    return any(ldb.is_macro(it.getInst().getMaster()) for it in gclk.getNet().getITerms()
               if it.getIoType() == "INPUT")


def tied_low(iterm):
    """True where the pin's net is driven by a tie-low cell alone."""
    net = iterm.getNet()
    if not net or net.getBTerms():
        return False
    drivers = [it for it in net.getITerms() if it.getIoType() == "OUTPUT"]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|::=|\+=|=)\s*(.*?)\s*$")


def read_make_settings(path):
    settings = {}
    with open(path) as f:
        for line in f:
            line = line.split("#", 1)[0]
            match = ASSIGNMENT.match(line)
            if not match:
                continue
            name, op, value = match.groups()
            if op == "?=" and name in settings:
                continue
            settings[name] = value
    return settings


def expand(value, settings, depth=0):
    reference = re.compile(r"\$[({]([A-Za-z0-9_]+)[)}]")
    while depth < 8 and reference.search(value):
        value = reference.sub(lambda m: settings.get(m.group(1), m.group(0)), value)
        depth += 1
    return None if "$" in value else value


def check_routing_config(report, layout, config):
    try:
        ldb.need_file(config, "config")
    except CannotRun as err:
        report.cannot("routing_config", err)
        return
    design = read_make_settings(config)
    platform_config = os.path.join(ldb.platform_dir(), "config.mk")
    platform = read_make_settings(platform_config) if os.path.isfile(platform_config) else {}
    bottom = layout.layer_level(ldb.SIGNAL_LAYERS[0])
    top = layout.layer_level(ldb.SIGNAL_LAYERS[-1])

    names = {n for n in design if n.endswith("ROUTING_LAYER")} | {"MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"}
    levels, found, misses = {}, [], []
    for name in sorted(names):
        settings, origin = (design, "") if name in design else (platform, " (platform default)")
        if name not in settings:
            report.cannot("routing_config", "%s set neither in %s nor in the platform" % (name, config))
            return
        value = expand(settings[name], settings)
        layer = layout.tech.findLayer(value) if value else None
        if layer is None or layer.getRoutingLevel() == 0:
            report.cannot("routing_config", "%s = %s is not a routing layer" % (name, settings[name]))
            return
        levels[name] = layer.getRoutingLevel()
        found.append("%s %s%s" % (name, value, origin))
        if not bottom <= levels[name] <= top:
            misses.append("%s is %s, outside M1 to M7" % (name, value))
    if levels["MIN_ROUTING_LAYER"] > levels["MAX_ROUTING_LAYER"]:
        misses.append("MIN_ROUTING_LAYER above MAX_ROUTING_LAYER")
    if misses:
        report.check("routing_config", False, "; ".join(misses))
    else:
        report.check("routing_config", True, ", ".join(found))


def wire_layers(odb, wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif op == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())
        elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        op = decoder.next()
    return layers


def check_signal_layers(report, layout):
    limit = layout.layer_level(ldb.SIGNAL_LAYERS[-1])
    high = lambda layer: layer is not None and layer.getRoutingLevel() > limit
    misses = []
    wires = 0

    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            wires += 1
            above = {l.getName() for l in wire_layers(layout.odb, wire) if high(l)}
            if above:
                misses.append("net %s routed on %s" % (net.getName(), " ".join(sorted(above))))
        for swire in net.getSWires():
            above = {b.getTechLayer().getName() for b in swire.getWires() if high(b.getTechLayer())}
            if above:
                misses.append("net %s special wire on %s" % (net.getName(), " ".join(sorted(above))))

    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            above = {b.getTechLayer().getName() for b in bpin.getBoxes() if high(b.getTechLayer())}
            if above:
                misses.append("pin %s on %s" % (bterm.getName(), " ".join(sorted(above))))

    masters = {i.getMaster().getName(): i.getMaster() for i in layout.insts if ldb.is_macro(i.getMaster())}
    for name, master in sorted(masters.items()):
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            above = {b.getTechLayer().getName() for mpin in mterm.getMPins() for b in mpin.getGeometry()
                     if high(b.getTechLayer())}
            if above:
                misses.append("%s pin %s on %s" % (name, mterm.getName(), " ".join(sorted(above))))

    if misses:
        more = " and %d more" % (len(misses) - 6) if len(misses) > 6 else ""
        report.check("signal_layers", False, "; ".join(misses[:6]) + more)
    else:
        report.check("signal_layers", True, "no signal wire or pin above M7 (%d routed nets, %d macro masters)"
                     % (wires, len(masters)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py", usage=USAGE)
    parser.add_argument("level", choices=[ldb.TOP, ldb.PARTITION])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--partition-def", action="append", default=[])
    args = parser.parse_args()

    top = args.level == ldb.TOP
    config = args.config or os.path.join(ldb.REPO, "flow", args.level, "config.mk")
    lefs = ldb.block_lefs(args.def_path, args.lef)
    layout = ldb.Layout(args.def_path, lefs)
    if layout.name != args.level:
        raise CannotRun("DEF %s holds design %s, not %s" % (args.def_path, layout.name, args.level))
    partitions = ldb.partition_defs(layout, args.partition_def)
    print("design %s from %s" % (layout.name, args.def_path))
    for path in lefs:
        print("  block LEF %s" % path)
    for path in partitions:
        print("  partition DEF %s" % path)
    inner, trouble = [], None
    try:
        inner = [ldb.Layout(path, lefs) for path in partitions]
        for partition in inner:
            ldb.check_outline(layout, partition)
    except CannotRun as err:
        inner, trouble = [], err

    report = ldb.Report()
    check_die(report, layout, top)
    check_utilization(report, layout, top, inner, trouble)
    if top:
        check_keepout(report, layout)
    check_pins(report, layout, top)
    check_macros_fixed(report, layout)
    if top:
        check_data_macros(report, layout)
        check_tag_macros(report, layout)
    check_scan(report, layout, args.level, inner)
    check_routing_config(report, layout, config)
    check_signal_layers(report, layout)
    return report.finish()


if __name__ == "__main__":
    ldb.run(main)
