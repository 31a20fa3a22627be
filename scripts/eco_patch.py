#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from a resynthesized netlist
# ============================================================================
"""Write the functional patch that turns a routed netlist into a new one.

Both netlists are simulated on the same random values of their ports,
registers and macro outputs, and a register, clock gate or macro input
whose next value differs is a changed point. Where the new netlist adds
registers, routed nets are first gated with their outputs, and then new
nets take the loads of the routed nets that they replace. Each point still
wrong gets the fan-in cone of the new netlist, down to nets of the routed
netlist with the same values. Routed gates that then drive nothing are
removed, and the patched netlist is simulated again before the patch is
written as calls to the procedures of flow/eco/eco.tcl.
"""
import argparse
import gzip
import hashlib
import heapq
import re
import sys

import numpy as np

# 4,096 random patterns
WORDS = 64
PATTERNS = WORDS * 64
# A net whose values are nearly constant says little about its function,
# so it is never taken as a match and its gate is copied instead.
MIN_ONES = PATTERNS // 32
INVERTER = "INVx1_ASAP7_75t_L"
# Routed nets tried for a gate insert in each round
INSERT_CANDIDATES = 400


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.ff = None
        self.next_state = None
        self.statetable = False

    @property
    def sequential(self):
        return self.ff is not None

    @property
    def opaque(self):
        """Macros and clock gates: outputs are free, inputs are compared."""
        if self.statetable:
            return True
        return not self.sequential and any(f is None for f in self.outputs.values())


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()'])")


def compile_function(text):
    expression = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError("cannot read function %r" % text)
        token = match.group(1)
        position = match.end()
        if token in ("!",):
            expression.append("~")
        elif token in ("*", "&"):
            expression.append("&")
        elif token in ("+", "|"):
            expression.append("|")
        elif token == "^":
            expression.append("^")
        elif token in ("(", ")"):
            expression.append(token)
        elif token == "0":
            expression.append("ZERO")
        elif token == "1":
            expression.append("ONE")
        elif token == "'":
            raise PatchError("postfix inversion in %r" % text)
        else:
            expression.append("v[%r]" % token)
    return compile(" ".join(expression), text, "eval")


def read_liberty(paths):
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
    bus_re = re.compile(r"^\s*bus\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line) or bus_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                stripped = line.strip()
                if stripped.startswith("direction") and pin:
                    direction = stripped.split(":")[1].strip(" ;")
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                elif stripped.startswith("function") and pin:
                    cell.outputs[pin] = stripped.split('"')[1]
                elif stripped.startswith("clock ") and "true" in stripped and pin:
                    cell.clocks.add(pin)
                elif stripped.startswith("ff ") or stripped.startswith("ff("):
                    names = re.search(r"\(([^)]*)\)", stripped).group(1)
                    cell.ff = [name.strip(' "') for name in names.split(",")]
                    pin = None
                elif stripped.startswith("next_state") and cell.ff:
                    cell.next_state = stripped.split('"')[1]
                elif stripped.startswith("statetable"):
                    cell.statetable = True
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+)
    | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d+)
    | (?P<punct>[()\[\].,;:{}=])
    )""", re.X)


def odb_name(escaped):
    """Name as the layout database keeps it: brackets escaped."""
    return escaped.replace("[", "\\[").replace("]", "\\]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise PatchError("cannot read netlist near %r" % text[position:position + 40])
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = odb_name(value[1:])
            kind = "name"
        yield kind, value


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        stream = list(tokens(open(path).read()))
        index = 0

        def expect(value):
            nonlocal index
            if stream[index][1] != value:
                raise PatchError("%s: expected %r, found %r" % (path, value, stream[index][1]))
            index += 1

        def reference():
            nonlocal index
            kind, value = stream[index]
            index += 1
            if kind == "constant":
                bit = value.split("'")[1][1:].replace("_", "")
                return "1'b1" if bit.strip("0") else "1'b0"
            if index < len(stream) and stream[index][1] == "[":
                bit = stream[index + 1][1]
                expect_close = stream[index + 2][1]
                if expect_close != "]":
                    raise PatchError("%s: part selects are not supported" % path)
                index += 3
                return "%s[%s]" % (value, bit)
            return value

        while index < len(stream):
            kind, value = stream[index]
            if value == "module":
                while stream[index][1] != ";":
                    index += 1
                index += 1
            elif value == "endmodule":
                index += 1
            elif value in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if stream[index][1] == "[":
                    width = (int(stream[index + 1][1]), int(stream[index + 3][1]))
                    index += 5
                names = []
                while stream[index][1] != ";":
                    if stream[index][0] == "name":
                        names.append(stream[index][1])
                    index += 1
                index += 1
                if value in ("input", "output"):
                    for name in names:
                        bits = [name] if width is None else [
                            "%s[%d]" % (name, bit)
                            for bit in range(min(width), max(width) + 1)]
                        (self.inputs if value == "input" else self.outputs).extend(bits)
            elif value == "assign":
                index += 1
                left = reference()
                expect("=")
                right = reference()
                expect(";")
                self.assigns.append((left, right))
            elif kind == "name":
                master = value
                name = stream[index + 1][1]
                index += 2
                expect("(")
                pins = {}
                while stream[index][1] != ")":
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    if stream[index][1] == "{":
                        raise PatchError("%s: concatenation on %s/%s" % (path, name, pin))
                    if stream[index][1] != ")":
                        pins[pin] = reference()
                    expect(")")
                index += 1
                expect(";")
                self.instances[name] = (master, pins)
            else:
                raise PatchError("%s: unexpected %r" % (path, value))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**64, WORDS, dtype=np.uint64)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


class Model:
    """Values of every net of a netlist on the shared random patterns."""

    def __init__(self, netlist, cells, held, states=None):
        self.states = states or {}
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.sinks = {}
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise PatchError("no Liberty view of %s (%s)" % (master, name))
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.sequential:
                self.registers[name] = master
        for left, right in netlist.assigns:
            self.driver[left] = ("=", right)
        self.held = held
        self.functions = {}
        self.polarities = {}
        self.evaluate()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master].outputs[pin])
        return self.functions[key]

    def polarity(self, master):
        """True where the cell's first state variable holds the inverted D."""
        if master in self.polarities:
            return self.polarities[master]
        cell = self.cells[master]
        values = {pin: np.array([0], dtype=np.uint64) for pin in cell.inputs}
        values["D"] = np.array([1], dtype=np.uint64)
        result = eval(compile_function(cell.next_state), {"ZERO": ZERO[:1], "ONE": ONE[:1]}, {"v": values})
        self.polarities[master] = not int(result[0]) & 1
        return self.polarities[master]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if current in ("1'b0", "1'b1"):
                self.values[current] = ONE if current == "1'b1" else ZERO
            elif current in self.held:
                self.values[current] = ONE if self.held[current] else ZERO
            elif source is None:
                self.values[current] = random_word("port:" + current) \
                    if current in self.netlist.inputs else ZERO
            elif source[0] == "=":
                if source[1] not in self.values:
                    stack.append(source[1])
                    continue
                self.values[current] = self.values[source[1]]
            else:
                name, pin = source
                master, pins = self.netlist.instances[name]
                cell = self.cells[master]
                if cell.sequential:
                    if name in self.states:
                        state = ONE if self.states[name] else ZERO
                    else:
                        state = random_word("register:" + name)
                    inverted = self.polarity(master)
                    for state_pin, state_value in (
                            (cell.ff[0], ~state if inverted else state),
                            (cell.ff[1], state if inverted else ~state)):
                        for output, text in cell.outputs.items():
                            if text == state_pin and pins.get(output):
                                self.values[pins[output]] = state_value
                    if current not in self.values:
                        raise PatchError("cannot evaluate %s/%s" % (name, pin))
                elif cell.opaque:
                    self.values[current] = random_word("macro:%s/%s" % (name, pin))
                else:
                    missing = [pins[p] for p in cell.inputs
                               if p in pins and pins[p] not in self.values]
                    if missing:
                        stack.extend(missing)
                        if len(stack) > 4 * len(self.netlist.instances) + 16:
                            raise PatchError("combinational loop at %s" % name)
                        continue
                    inputs = {p: self.values[pins[p]] if p in pins else ZERO for p in cell.inputs}
                    self.values[current] = eval(self.function(master, pin),
                                                {"ZERO": ZERO, "ONE": ONE}, {"v": inputs})
            stack.pop()
        return self.values[net]

    def evaluate(self):
        for net in list(self.driver) + list(self.loads):
            self.value(net)

    def sink_value(self, name, pin):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell.sequential:
            values = {p: self.value(pins[p]) if p in pins else ZERO for p in cell.inputs}
            next_value = eval(compile_function(cell.next_state), {"ZERO": ZERO, "ONE": ONE}, {"v": values})
            return ~next_value if self.polarity(master) else next_value
        return self.value(pins[pin]) if pin in pins else ZERO

    def sink_pins(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell.sequential:
            return ["D"]
        if cell.opaque:
            return [p for p in cell.inputs if p not in cell.clocks]
        return []


def key(value):
    return value.tobytes()


def informative(value):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return MIN_ONES <= ones <= PATTERNS - MIN_ONES


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def scan_master(master):
    match = re.match(r"DFFHQNx([1-3])_ASAP7_75t_(\w+)$", master)
    if not match:
        raise PatchError("no scan twin for %s" % master)
    return "SDFHx%s_ASAP7_75t_%s" % match.groups()


def truth_table(cell):
    if len(cell.outputs) != 1 or cell.sequential or cell.opaque or len(cell.inputs) > 5:
        return None
    pin, text = next(iter(cell.outputs.items()))
    count = len(cell.inputs)
    values = {}
    for position, name in enumerate(sorted(cell.inputs)):
        word = 0
        for row in range(1 << count):
            if row >> position & 1:
                word |= 1 << row
        values[name] = np.array([word], dtype=np.uint64)
    table = eval(compile_function(text), {"ZERO": ZERO[:1], "ONE": ONE[:1]}, {"v": values})
    mask = (1 << (1 << count)) - 1
    return (tuple(sorted(cell.inputs)), pin, int(table[0]) & mask)


class Trial:
    """Routed netlist with load moves applied, evaluated incrementally."""

    def __init__(self, patch):
        self.patch = patch
        self.base = patch.base
        self.cells = patch.cells
        self.values = {}
        self.moved = set()
        self.level = {}
        self.sinks = {}
        new = patch.new
        for name, (master, pins) in self.base.netlist.instances.items():
            if name in new.netlist.instances:
                for pin in self.base.sink_pins(name):
                    if pin in new.sink_pins(name):
                        self.sinks[(name, pin)] = key(new.sink_value(name, pin))
        self.ports = {port: key(new.value(port)) for port in self.base.netlist.outputs
                      if port in new.netlist.outputs
                      and not any(re.fullmatch(p.replace("*", ".*"), port) for p in patch.free_ports)}

    def value(self, net, overlay):
        if net in overlay:
            return overlay[net]
        if net in self.values:
            return self.values[net]
        return self.base.value(net)

    def inst_level(self, name):
        if name not in self.level:
            stack = [name]
            while stack:
                current = stack[-1]
                if current in self.level:
                    stack.pop()
                    continue
                master, pins = self.base.netlist.instances[current]
                drivers = []
                for pin in self.cells[master].inputs:
                    source = self.base.driver.get(pins.get(pin))
                    if source and source[0] != "=":
                        driver_master = self.base.netlist.instances[source[0]][0]
                        if not (self.cells[driver_master].sequential or self.cells[driver_master].opaque):
                            drivers.append(source[0])
                missing = [item for item in drivers if item not in self.level]
                if missing:
                    stack.extend(missing)
                    continue
                self.level[current] = 1 + max((self.level[item] for item in drivers), default=0)
                stack.pop()
        return self.level[name]

    def right(self, name, pin, overlay):
        return self.agreement(name, pin, overlay) == PATTERNS

    def agreement(self, name, pin, overlay):
        """Patterns on which a point has its value in the new netlist."""
        if (name, pin) not in self.sinks:
            return PATTERNS
        master, pins = self.base.netlist.instances[name]
        cell = self.cells[master]
        if cell.sequential:
            values = {p: self.value(pins[p], overlay) if p in pins else ZERO for p in cell.inputs}
            result = eval(compile_function(cell.next_state), {"ZERO": ZERO, "ONE": ONE}, {"v": values})
            result = ~result if self.base.polarity(master) else result
        else:
            result = self.value(pins[pin], overlay) if pin in pins else ZERO
        target = np.frombuffer(self.sinks[(name, pin)], dtype=np.uint64)
        return PATTERNS - int(np.bitwise_count(result ^ target).sum())

    def attempt(self, moves, keep=True):
        """Patterns that moving the loads of nets onto new values puts right.

        None when the move breaks a point that was right. The move is kept
        when KEEP is set and it breaks nothing.
        """
        overlay = dict(moves)
        heap = []
        queued = set()
        reached = set()

        def reach(net):
            for name, pin in self.base.loads.get(net, []):
                master = self.base.netlist.instances[name][0]
                cell = self.cells[master]
                if cell.sequential or cell.opaque:
                    reached.add((name, pin if not cell.sequential else "D"))
                elif name not in queued:
                    queued.add(name)
                    heapq.heappush(heap, (self.inst_level(name), name))

        for counterpart in moves:
            reach(counterpart)
        ports = [port for port in self.ports if port in moves]
        while heap:
            _, name = heapq.heappop(heap)
            master, pins = self.base.netlist.instances[name]
            cell = self.cells[master]
            inputs = {p: self.value(pins[p], overlay) if p in pins else ZERO for p in cell.inputs}
            for pin, net in pins.items():
                if pin not in cell.outputs:
                    continue
                result = eval(self.base.function(master, pin), {"ZERO": ZERO, "ONE": ONE}, {"v": inputs})
                if key(result) != key(self.value(net, {})):
                    overlay[net] = result
                    reach(net)
                    if net in self.ports:
                        ports.append(net)

        if any(net in self.patch.leaves for net in overlay if net not in moves):
            return None
        fixed = 0
        for name, pin in reached:
            before = self.agreement(name, pin, {})
            after = self.agreement(name, pin, overlay)
            if before == PATTERNS and after < PATTERNS:
                return None
            fixed += after - before
        for port in ports:
            before = self.ports[port] == key(self.value(port, {}))
            after = self.ports[port] == key(self.value(port, overlay))
            if before and not after:
                return None
        if keep:
            self.values.update(overlay)
            self.moved.update(moves)
        return fixed


class Patch:
    def __init__(self, base, new, cells, prefix, excluded, spare_masters, free_ports=()):
        self.free_ports = free_ports
        self.base = base
        self.new = new
        self.cells = cells
        self.prefix = prefix
        self.excluded = excluded
        self.count = 0
        self.memo = {}
        self.created_nets = []
        self.created_cells = []
        self.created_flops = []
        self.connects = []
        self.removed = []
        self.frontier = []
        self.leaves = set()
        self.trial = None
        self.dropped_registers = set()
        self.changed = []
        self.spare_tables = {}
        for master in spare_masters:
            table = truth_table(cells[master])
            if table:
                self.spare_tables.setdefault(table, []).append(master)

        self.table = {}
        self.copies = {}
        for net in sorted(base.values):
            if net in ("1'b0", "1'b1") or self.is_excluded_net(net):
                continue
            value = base.values[net]
            if informative(value):
                self.table.setdefault(key(value), net)
                self.copies.setdefault(key(value), []).append(net)

    def is_excluded_net(self, net):
        source = self.base.driver.get(net)
        if source and source[0] != "=" and self.is_excluded(source[0]):
            return True
        return any(re.fullmatch(p.replace("*", ".*"), net) for p in self.excluded)

    def is_excluded(self, name):
        return any(re.fullmatch(p.replace("*", ".*"), name) for p in self.excluded)

    def fresh(self, kind):
        self.count += 1
        return "%s_%s%d" % (self.prefix, kind, self.count)

    def new_register_net(self, name, pin):
        """Output net of a register that only the new netlist has."""
        for flop in self.created_flops:
            if flop["name"] == name:
                return flop["pins"].setdefault(pin, self.fresh("n"))
        master = self.new.netlist.instances[name][0]
        flop = {"name": name, "master": scan_master(master), "pins": {},
                "clock": self.new.netlist.instances[name][1].get("CLK")}
        self.created_flops.append(flop)
        net = self.fresh("n")
        flop["pins"][pin] = net
        self.created_nets.append(net)
        return net

    def map_net(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            tie = self.fresh("tie")
            out = self.fresh("n")
            master = "TIEHIx1_ASAP7_75t_L" if net == "1'b1" else "TIELOx1_ASAP7_75t_L"
            pin = "H" if net == "1'b1" else "L"
            self.created_nets.append(out)
            self.created_cells.append({"name": tie, "master": master, "pins": {pin: out}, "spares": []})
            self.memo[net] = out
            return out
        value = self.new.value(net)
        if informative(value) and key(value) in self.table:
            self.memo[net] = self.table[key(value)]
            self.leaves.add(self.memo[net])
            return self.memo[net]
        if informative(value) and key(~value) in self.table:
            self.leaves.add(self.table[key(~value)])
            self.memo[net] = self.inverter(self.table[key(~value)])
            return self.memo[net]
        source = self.new.driver.get(net)
        if source is None:
            if net in self.new.netlist.inputs and net in self.base.netlist.inputs:
                self.memo[net] = net
                return net
            raise PatchError("net %s of the new netlist has no driver" % net)
        if source[0] == "=":
            self.memo[net] = self.map_net(source[1])
            return self.memo[net]
        name, pin = source
        master, pins = self.new.netlist.instances[name]
        cell = self.cells[master]
        if cell.sequential or cell.opaque:
            if name in self.base.netlist.instances:
                base_pins = self.base.netlist.instances[name][1]
                if pin in base_pins:
                    self.memo[net] = base_pins[pin]
                    return self.memo[net]
                raise PatchError("%s/%s is unconnected in the routed netlist" % (name, pin))
            if not cell.sequential:
                raise PatchError("macro or clock gate %s is new" % name)
            self.memo[net] = self.new_register_net(name, pin)
            return self.memo[net]

        out = self.fresh("n")
        self.memo[net] = out
        self.created_nets.append(out)
        gate = {"name": self.fresh("g"), "master": master, "pins": {pin: out},
                "spares": self.spare_tables.get(truth_table(cell), [])}
        self.created_cells.append(gate)
        for input_pin in cell.inputs:
            if input_pin in pins:
                gate["pins"][input_pin] = self.map_net(pins[input_pin])
        return out

    def inverter(self, net):
        out = self.fresh("n")
        self.created_nets.append(out)
        self.created_cells.append({"name": self.fresh("g"), "master": INVERTER,
                                   "pins": {"A": net, "Y": out},
                                   "spares": self.spare_tables.get(truth_table(self.cells[INVERTER]), [])})
        return out

    def build(self):
        base_instances = self.base.netlist.instances
        new_instances = self.new.netlist.instances
        for output in self.new.netlist.outputs:
            if any(re.fullmatch(p.replace("*", ".*"), output) for p in self.free_ports):
                continue
            if output in self.base.netlist.outputs and \
                    key(self.new.value(output)) != key(self.base.value(output)):
                raise PatchError("output %s changes: a port change is not an ECO here" % output)

        changed = []
        added = []
        for name in sorted(new_instances):
            master = new_instances[name][0]
            if name not in base_instances:
                if self.cells[master].sequential:
                    self.changed.append((name, "D", "added"))
                    added.append(name)
                continue
            for pin in self.new.sink_pins(name):
                if key(self.new.sink_value(name, pin)) != key(self.base.sink_value(name, pin)):
                    self.changed.append((name, pin, "changed"))
                    changed.append((name, pin))

        for name in sorted(base_instances):
            master = base_instances[name][0]
            if name not in new_instances and self.cells[master].sequential and not self.is_excluded(name):
                self.changed.append((name, "-", "removed"))
                self.removed.append(name)
                self.dropped_registers.add(name)

        for name in added:
            self.map_net_of_register(name)
        if added and changed:
            self.trial = Trial(self)
            self.insert_gates(added, changed)
            self.rewire_frontier(added, changed)
            changed = [item for item in changed if not self.trial.right(*item, {})]
            print("eco_patch: %d gates rewire %d nets, %d points left to copy" % (
                len(self.created_cells), len(self.frontier), len(changed)))
        for name, pin in changed:
            target = self.map_net(new_instances[name][1][pin])
            self.connects.append((name, pin, target))
        self.sweep()
        left = self.mismatches(None)
        if left:
            raise PatchError("the patched netlist still differs at %s" % ", ".join(
                "%s/%s" % item for item in left[:5]))

    def rewire_frontier(self, added, changed):
        """Give the new function to the nets that the ECO alters.

        With the new registers held at their reset value, a net that the
        ECO alters computes what some net of the routed netlist computes,
        or its complement. Such nets are tried from the inputs on: the loads
        of the old net move onto a copy of the new one where that breaks no
        register, clock gate, macro or port that was right, so that the
        routed logic behind it is kept.
        """
        states = {name: 1 if re.search(r"_PP1", name) else 0 for name in added}
        neutral = Model(self.new.netlist, self.cells, self.base.held, states)
        altered = {}
        stack = [self.new.netlist.instances[name][1][pin] for name, pin in changed]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = self.new.value(net)
            if informative(value) and (key(value) in self.table or key(~value) in self.table):
                continue
            source = self.new.driver.get(net)
            if source is None or source[0] == "=":
                continue
            master, pins = self.new.netlist.instances[source[0]]
            cell = self.cells[master]
            if cell.sequential or cell.opaque:
                continue
            old = neutral.value(net)
            if informative(old):
                counterparts = [(item, False) for item in self.copies.get(key(old), [])] + \
                               [(item, True) for item in self.copies.get(key(~old), [])]
                if counterparts:
                    altered[net] = counterparts
            stack.extend(pins[p] for p in cell.inputs if p in pins)

        trial = self.trial
        while True:
            best = None
            for net in sorted(altered, key=lambda item: (self.new_level(item), item)):
                value = self.new.value(net)
                moves = {}
                for counterpart, inverted in altered[net]:
                    wanted = ~value if inverted else value
                    if counterpart not in trial.moved and key(trial.value(counterpart, {})) != key(wanted):
                        moves[counterpart] = (wanted, inverted)
                if not moves:
                    continue
                fixed = trial.attempt({item: move[0] for item, move in moves.items()}, keep=False)
                if fixed and fixed > 0 and (best is None or fixed > best[0]):
                    best = (fixed, net, moves)
            if best is None:
                break
            fixed, net, moves = best
            trial.attempt({item: move[0] for item, move in moves.items()})
            self.retable()
            target = self.map_net(net)
            inverse = None
            for counterpart, (_, inverted) in sorted(moves.items()):
                if inverted and inverse is None:
                    inverse = self.inverter(target)
                for name, pin in self.base.loads.get(counterpart, []):
                    if not self.is_excluded(name):
                        self.connects.append((name, pin, inverse if inverted else target))
                self.frontier.append((net, counterpart))
            print("eco_patch: %s in place of %s gains %d patterns" % (
                net, " ".join(sorted(moves)), fixed))

    def retable(self):
        """Match new nets against the routed nets as the moves leave them."""
        self.memo = {net: target for net, target in self.memo.items()
                     if target not in self.trial.values}
        for value_key in [k for k, v in self.table.items() if v in self.trial.values]:
            del self.table[value_key]
        for net, value in self.trial.values.items():
            if net in self.trial.moved or self.is_excluded_net(net) or not informative(value):
                continue
            self.table.setdefault(key(value), net)

    def insert_gates(self, added, changed):
        """Gate routed nets with the new registers where that helps most.

        The nets that reach most of the wrong points are tried, each ANDed
        or ORed with the output of a new register that the wrong points
        read, or its complement. The insert that gains most patterns at
        those points and breaks no right point is kept, until none gains.
        Gains are taken lazily: an insert is tried again only when its last
        gain is the best still standing.
        """
        trial = self.trial
        wrong = [item for item in changed if not trial.right(*item, {})]
        controls = []
        for name in added:
            flop = next(item for item in self.created_flops if item["name"] == name)
            output = next(pin for pin in flop["pins"] if pin != "D")
            new_net = self.new.netlist.instances[name][1][output]
            if self.reaches(new_net, wrong):
                controls.append((flop["pins"][output], self.new.value(new_net)))
        if not controls or not wrong:
            return

        reach = {}
        for index, (name, pin) in enumerate(wrong):
            stack = [self.base.netlist.instances[name][1][pin]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if not self.is_excluded_net(net):
                    reach[net] = reach.get(net, 0) | (1 << index)
                source = self.base.driver.get(net)
                if source is None or source[0] == "=" or self.is_excluded(source[0]):
                    continue
                master, pins = self.base.netlist.instances[source[0]]
                cell = self.cells[master]
                if cell.sequential or cell.opaque:
                    continue
                stack.extend(pins[p] for p in cell.inputs if p in pins)
        counts = sorted(((bin(bits).count("1"), net) for net, bits in reach.items()), reverse=True)
        options = []
        for count, net in counts[:INSERT_CANDIDATES]:
            if count < 2:
                break
            for control, value in controls:
                for inverted in (False, True):
                    for gate in ("AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L"):
                        options.append((net, control, value, inverted, gate))

        def gain(option):
            net, control, value, inverted, gate = option
            if net in trial.moved:
                return None
            current = trial.value(net, {})
            signal = ~value if inverted else value
            result = current & signal if gate.startswith("AND") else current | signal
            if key(result) == key(current) or not informative(result):
                return None
            return trial.attempt({net: result}, keep=False), result

        heap = []
        for index, option in enumerate(options):
            found = gain(option)
            if found and found[0] and found[0] > 0:
                heapq.heappush(heap, (-found[0], index))
        inverters = {}
        while heap:
            bound, index = heapq.heappop(heap)
            found = gain(options[index])
            if not found or not found[0] or found[0] <= 0:
                continue
            if heap and found[0] < -heap[0][0]:
                heapq.heappush(heap, (-found[0], index))
                continue
            net, control, value, inverted, gate = options[index]
            trial.attempt({net: found[1]})
            self.retable()
            if inverted and control not in inverters:
                inverters[control] = self.inverter(control)
            out = self.fresh("n")
            self.created_nets.append(out)
            self.created_cells.append({
                "name": self.fresh("g"), "master": gate,
                "pins": {"A": net, "B": inverters[control] if inverted else control, "Y": out},
                "spares": self.spare_tables.get(truth_table(self.cells[gate]), [])})
            self.leaves.add(net)
            for name, pin in self.base.loads.get(net, []):
                if not self.is_excluded(name):
                    self.connects.append((name, pin, out))
            self.frontier.append((out, net))
            print("eco_patch: %s gated by %s%s gains %d patterns" % (
                net, "the complement of " if inverted else "", control, found[0]))

    def reaches(self, net, sinks):
        """Whether a net of the new netlist reaches any of the given points."""
        targets = {(name, pin) for name, pin in sinks}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.new.loads.get(current, []):
                master = self.new.netlist.instances[name][0]
                cell = self.cells[master]
                if (name, "D" if cell.sequential else pin) in targets:
                    return True
                if cell.sequential or cell.opaque:
                    continue
                stack.extend(n for p, n in self.new.netlist.instances[name][1].items() if p in cell.outputs)
        return False

    def new_level(self, net):
        """Depth of a net of the new netlist from registers and ports."""
        if not hasattr(self, "levels"):
            self.levels = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            source = self.new.driver.get(current)
            inputs = []
            if source and source[0] != "=":
                master, pins = self.new.netlist.instances[source[0]]
                cell = self.cells[master]
                if not (cell.sequential or cell.opaque):
                    inputs = [pins[p] for p in cell.inputs if p in pins]
            missing = [item for item in inputs if item not in self.levels]
            if missing:
                stack.extend(missing)
                continue
            self.levels[current] = 1 + max((self.levels[item] for item in inputs), default=0)
            stack.pop()
        return self.levels[net]

    def patched(self):
        """Model of the routed netlist with the patch applied."""
        netlist = Netlist.__new__(Netlist)
        netlist.inputs = self.base.netlist.inputs
        netlist.outputs = self.base.netlist.outputs
        netlist.assigns = self.base.netlist.assigns
        netlist.instances = dict(self.base.netlist.instances)
        for item in self.created_cells:
            netlist.instances[item["name"]] = (item["master"], dict(item["pins"]))
        for item in self.created_flops:
            netlist.instances[item["name"]] = (item["master"], dict(item["pins"]))
        for name, pin, net in self.connects:
            master, pins = netlist.instances[name]
            pins = dict(pins)
            pins[pin] = net
            netlist.instances[name] = (master, pins)
        for name in self.removed:
            netlist.instances.pop(name, None)
        return Model(netlist, self.cells, self.base.held)

    def mismatches(self, sinks):
        """Sinks, all of them when None, that the patched netlist gets wrong."""
        model = self.patched()
        if sinks is None:
            sinks = [(name, pin) for name in self.new.netlist.instances
                     if name in model.netlist.instances for pin in self.new.sink_pins(name)]
        return [(name, pin) for name, pin in sinks
                if key(self.new.sink_value(name, pin)) != key(model.sink_value(name, pin))]

    def map_net_of_register(self, name):
        master, pins = self.new.netlist.instances[name]
        output = next(p for p in self.cells[master].outputs if p in pins)
        self.new_register_net(name, output)
        flop = next(f for f in self.created_flops if f["name"] == name)
        flop["pins"]["D"] = self.map_net(pins["D"])

    def sweep(self):
        loads = {net: len(items) for net, items in self.base.loads.items()}
        for port in self.base.netlist.outputs:
            loads[port] = loads.get(port, 0) + 1
        for _, right in self.base.netlist.assigns:
            loads[right] = loads.get(right, 0) + 1
        current = {}
        for name, pin, target in self.connects:
            old = current.get((name, pin), self.base.netlist.instances[name][1].get(pin))
            if old is not None:
                loads[old] -= 1
            loads[target] = loads.get(target, 0) + 1
            current[(name, pin)] = target
        for item in self.created_cells + self.created_flops:
            for pin, net in item["pins"].items():
                cell = self.cells.get(item["master"])
                if cell and pin not in cell.outputs:
                    loads[net] = loads.get(net, 0) + 1

        removed = set()
        queue = list(self.removed)
        self.removed = []
        for name, pin, _ in self.connects:
            old = self.base.netlist.instances[name][1].get(pin)
            if old is not None:
                queue.append(self.base.driver.get(old, ("", ""))[0])
        while queue:
            name = queue.pop()
            if not name or name == "=" or name not in self.base.netlist.instances or self.is_excluded(name):
                continue
            if name in removed:
                continue
            master, pins = self.base.netlist.instances[name]
            cell = self.cells[master]
            if name not in self.dropped_registers:
                if cell.sequential or cell.opaque:
                    continue
                if any(loads.get(pins[p], 0) for p in cell.outputs if p in pins):
                    continue
            removed.add(name)
            self.removed.append(name)
            for pin, net in pins.items():
                if pin in cell.outputs:
                    continue
                # A pin that the patch moved already left its old net
                net = current.get((name, pin), net)
                loads[net] = loads.get(net, 0) - 1
                if loads[net] <= 0:
                    source = self.base.driver.get(net)
                    if source and source[0] != "=":
                        queue.append(source[0])

    def write(self, path):
        def brace(text):
            return "{%s}" % text

        with open(path, "w") as out:
            out.write("# %s: %d changed points, %d gates, %d flops, %d removed\n" % (
                self.prefix, len(self.changed), len(self.created_cells),
                len(self.created_flops), len(self.removed)))
            for name, pin, what in self.changed:
                out.write("# %s %s/%s\n" % (what, name, pin))
            for net in self.created_nets:
                out.write("eco_net %s\n" % brace(net))
            for gate in self.created_cells:
                pins = " ".join("%s %s" % (p, brace(n)) for p, n in sorted(gate["pins"].items()))
                out.write("eco_cell %s %s {%s} {%s}\n" % (
                    brace(gate["name"]), gate["master"], pins, " ".join(gate["spares"])))
            for flop in self.created_flops:
                peers = self.clock_peers(flop["clock"])
                pins = " ".join("%s %s" % (p, brace(n)) for p, n in sorted(flop["pins"].items()))
                out.write("eco_flop %s %s {%s} {%s}\n" % (
                    brace(flop["name"]), flop["master"], pins, " ".join(brace(p) for p in peers)))
            for name, pin, net in self.connects:
                out.write("eco_connect %s %s %s\n" % (brace(name), pin, brace(net)))
            for name in self.removed:
                out.write("eco_remove %s\n" % brace(name))

    def clock_peers(self, clock_net):
        """Registers of the routed netlist on the same clock as a new flop."""
        peers = []
        for name, (master, pins) in self.new.netlist.instances.items():
            if pins.get("CLK") == clock_net and self.cells[master].sequential \
                    and name in self.base.netlist.instances:
                peers.append(name)
        if not peers:
            raise PatchError("no register of the routed netlist shares clock net %s" % clock_net)
        return sorted(peers)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--exclude", nargs="*", default=[], help="instances never matched or removed")
    parser.add_argument("--free-ports", nargs="*", default=[], help="outputs left out of the comparison")
    parser.add_argument("--spare-cells", default="", help="master:count list of a spare cluster")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
        base = Model(Netlist(args.base), cells, held)
        new = Model(Netlist(args.new), cells, held)
        spare_masters = [item.split(":")[0] for item in args.spare_cells.split()]
        patch = Patch(base, new, cells, args.prefix, args.exclude, spare_masters, args.free_ports)
        patch.build()
        patch.write(args.out)
    except (PatchError, OSError) as err:
        print("eco_patch: %s" % err)
        return 1
    print("eco_patch: %d changed points, %d gates, %d flops, %d removed" % (
        len(patch.changed), len(patch.created_cells), len(patch.created_flops), len(patch.removed)))
    for name, pin, what in patch.changed:
        print("  %-8s %s/%s" % (what, name, pin))
    for net, counterpart in patch.frontier:
        print("  rewired  %s in place of %s" % (net, counterpart))
    return 0


if __name__ == "__main__":
    sys.exit(main())
