#!/usr/bin/env python3
# ============================================================================
# eco_count.py : size and frozen parts of an ECO layout
# ============================================================================
"""Compare an ECO's DEF with the DEF it started from.

Exit 0 when every check passes, 1 when one fails and 2 when the inputs
cannot be read.
"""
import argparse
import re
import sys

# Fill and decap cells are taken out and put back by every ECO, so they are
# counted apart from the instances.
FILL = re.compile(r"^(FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")


class CannotRun(Exception):
    pass


class Def:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.clock_nets = set()
        self.read()

    def read(self):
        try:
            text = open(self.path).read()
        except OSError as err:
            raise CannotRun("%s: %s" % (self.path, err.strerror))
        if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
            raise CannotRun("%s: no DESIGN statement" % self.path)

        components = self.section(text, "COMPONENTS")
        for statement in components.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                if statement.strip():
                    raise CannotRun("%s: cannot read component %r" % (self.path, statement.strip()[:60]))
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", rest)
            location = place.group(2, 3, 4) if place else None
            self.components[name] = (master, location)

        pins = self.section(text, "PINS")
        for statement in re.split(r";\s*(?=-|\Z)", pins):
            match = re.match(r"\s*-\s+(\S+)\s+(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            net = re.search(r"\+\s*NET\s+(\S+)", rest)
            shape = re.sub(r"\+\s*NET\s+\S+", "", rest)
            self.pins[name] = (net.group(1) if net else None, " ".join(shape.split()))

        nets = self.section(text, "NETS")
        for statement in re.split(r";\s*(?=-|\Z)", nets):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            head = rest.split("+", 1)[0]
            self.nets[name] = [tuple(pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if re.search(r"\+\s*USE\s+CLOCK", rest):
                self.clock_nets.add(name)
        if not self.components:
            raise CannotRun("%s: no components" % self.path)

        self.pin_net = {}
        for net, pairs in self.nets.items():
            for pair in pairs:
                self.pin_net[pair] = net

    def section(self, text, name):
        match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.M | re.S)
        if not match:
            raise CannotRun("%s: no %s section" % (self.path, name))
        return match.group(1)

    def master(self, name):
        return self.components[name][0] if name in self.components else ""

    def driver(self, net):
        """Instance that drives a net, by the output pin names of the kit."""
        for inst, pin in self.nets.get(net, []):
            if inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                return inst
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print("%d passed, %d failed" % (self.passed, self.failed))
        return 1 if self.failed else 0


def logic(layout):
    return {name: value for name, value in layout.components.items() if not FILL.match(value[0])}


def clock_cells(layout):
    cells = {}
    for net in layout.clock_nets:
        inst = layout.driver(net)
        if inst and CLOCK_CELL.match(layout.master(inst)):
            cells[inst] = layout.components[inst]
    return cells


def next_stage(layout, net, depth=8):
    """First scan input or scan output behind a net, through buffers."""
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            pairs = layout.nets.get(current, [])
            for inst, pin in pairs:
                if pin == "SI":
                    return inst, None
            for inst, pin in pairs:
                if inst == "PIN" and pin.startswith("scan_out"):
                    return None, pin
            for inst, pin in layout.loads(current):
                if pin == "A" and PASS_THROUGH.match(layout.master(inst)):
                    following.append(layout.pin_net.get((inst, "Y")))
        frontier = [item for item in following if item]
    return None, None


def scan_chains(layout):
    """Flops of each chain, from its scan_in port to its scan_out port."""
    chains = {}
    for port, (net, _) in layout.pins.items():
        if not port.startswith("scan_in"):
            continue
        flops = []
        end = None
        current = net
        while current and len(flops) <= len(layout.components):
            flop, end = next_stage(layout, current)
            if flop is None:
                break
            flops.append(flop)
            current = layout.pin_net.get((flop, "QN"))
        chains[port] = (flops, end)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF that the ECO started from")
    parser.add_argument("eco", help="DEF of the ECO's result")
    parser.add_argument("--limit-pct", type=float, default=1.5)
    args = parser.parse_args()

    try:
        start = Def(args.start)
        eco = Def(args.eco)
    except CannotRun as err:
        print("FAIL setup cannot run: %s" % err)
        print("0 passed, 1 failed")
        return 2

    report = Report()

    # ------------------------------------------------------------------------
    # Instance counts
    # ------------------------------------------------------------------------
    before = logic(start)
    after = logic(eco)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / max(1, len(before))
    fill_before = len(start.components) - len(before)
    fill_after = len(eco.components) - len(after)
    print("instances %d, added %d, removed %d, resized %d, moved %d, fill %d -> %d" % (
        len(before), len(added), len(removed), len(resized), len(moved), fill_before, fill_after))
    report.check("eco_size", share <= args.limit_pct,
                 "%d of %d instances changed (%.2f%%, limit %.1f%%)" % (
                     changed, len(before), share, args.limit_pct))

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    pin_faults = []
    for name in sorted(set(start.pins) | set(eco.pins)):
        if name not in eco.pins:
            pin_faults.append("%s removed" % name)
        elif name not in start.pins:
            pin_faults.append("%s added" % name)
        elif start.pins[name][1] != eco.pins[name][1]:
            pin_faults.append("%s changed" % name)
    report.check("pins", not pin_faults,
                 "; ".join(pin_faults[:5]) if pin_faults else "%d pins unchanged" % len(start.pins))

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------
    tree_before = clock_cells(start)
    tree_after = clock_cells(eco)
    new_flops = [name for name in added if FLOP.match(after[name][0])]
    tree_faults = []
    for name in sorted(set(tree_before) | set(tree_after)):
        if name not in tree_after:
            tree_faults.append("%s removed" % name)
        elif name not in tree_before:
            tree_faults.append("%s added" % name)
        elif tree_before[name] != tree_after[name]:
            tree_faults.append("%s resized or moved" % name)
    for net in sorted(start.clock_nets):
        sinks_before = set(start.loads(net))
        sinks_after = set(eco.loads(net))
        lost = sinks_before - sinks_after
        gained = {sink for sink in sinks_after - sinks_before if sink[0] not in new_flops}
        if lost:
            tree_faults.append("%s lost %s" % (net, " ".join("%s/%s" % sink for sink in sorted(lost)[:3])))
        if gained:
            tree_faults.append("%s gained %s" % (net, " ".join("%s/%s" % sink for sink in sorted(gained)[:3])))
    for net in sorted(eco.clock_nets - start.clock_nets):
        tree_faults.append("%s is a new clock net" % net)
    report.check("clock_tree", not tree_faults,
                 "; ".join(tree_faults[:5]) if tree_faults else
                 "%d clock cells and %d clock nets unchanged" % (len(tree_before), len(start.clock_nets)))

    # ------------------------------------------------------------------------
    # New flops: clock leaves and scan chains
    # ------------------------------------------------------------------------
    leaf_faults = []
    for name in new_flops:
        net = eco.pin_net.get((name, "CLK"))
        if net not in start.clock_nets:
            leaf_faults.append("%s clocked by %s, not an existing clock net" % (name, net))
            continue
        if any(CLOCK_CELL.match(start.master(inst)) for inst, _ in start.loads(net)):
            leaf_faults.append("%s on %s, which drives further clock cells" % (name, net))
    report.check("flop_clock", not leaf_faults,
                 "; ".join(leaf_faults[:5]) if leaf_faults else
                 "%d new flops on existing clock leaf nets" % len(new_flops))

    chains_before = scan_chains(start)
    chains_after = scan_chains(eco)
    scan_faults = []
    on_chain = {}
    for port, (flops, end) in chains_after.items():
        for flop in flops:
            on_chain[flop] = port
        if end is None:
            scan_faults.append("%s does not reach a scan output" % port)
    for port, (flops, _) in chains_before.items():
        missing = [flop for flop in flops if flop in after and on_chain.get(flop) != port]
        if missing:
            scan_faults.append("%s lost %s" % (port, " ".join(missing[:3])))
    for name in new_flops:
        if name not in on_chain:
            scan_faults.append("%s is on no scan chain" % name)
        elif eco.pin_net.get((name, "SE")) not in {start.pin_net.get((flop, "SE"))
                                                     for flops, _ in chains_before.values() for flop in flops}:
            scan_faults.append("%s has its own scan enable" % name)
    lengths = " ".join("%d" % len(chains_after[port][0]) for port in sorted(chains_after))
    report.check("flop_scan", not scan_faults,
                 "; ".join(scan_faults[:5]) if scan_faults else
                 "%d new flops on %d existing chains (lengths %s)" % (len(new_flops), len(chains_after), lengths))

    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print("%-8s %s%s" % (label, " ".join(names[:8]), " ..." if len(names) > 8 else ""))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
