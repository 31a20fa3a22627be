#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power of the top by group
# ============================================================================
"""Break the power of a top-level sign-off run into groups.

Exit 0 when the groups add up to the run's power_mw, 1 when they do not and
2 when an input cannot be read.
"""
import argparse
import csv
import glob
import gzip
import hashlib
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_MW = 0.1
ROLES = {"fakeram_256x64": "Data SRAMs", "fakeram7_128x64": "Tag SRAMs"}
ACCESS_PIN = "ce_in"
WRITE_PIN = "we_in"
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


class CannotRun(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CannotRun("missing file %s" % path)
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun("%s: %r is not a number" % (where, text))
    if not math.isfinite(value):
        raise CannotRun("%s: %r is not a finite number" % (where, text))
    return value


# ----------------------------------------------------------------------------
# Run report
# ----------------------------------------------------------------------------
def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as stream:
            report = json.load(stream)
    except ValueError as err:
        raise CannotRun("%s: %s" % (path, err))
    figures = report.get("figures") or {}
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise CannotRun("%s: no figure %s" % (path, key))
    for key in ("name", "top", "inputs"):
        if key not in report:
            raise CannotRun("%s: no %s" % (path, key))
    return report


def workload(report, path):
    """Run, mode and corner of the power check, as the report words them."""
    items = (report.get("checks", {}).get("power") or {}).get("items") or []
    for item in items:
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.groups()
    raise CannotRun("%s: the power check names no run, mode and corner" % path)


def clock_period_ns(report, clock, path):
    key = "period_%s_ns" % clock
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)) or value <= 0:
        raise CannotRun("%s: no figure %s" % (path, key))
    return value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
def merged(base, extra):
    out = dict(base)
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(out.get(key), dict):
            out[key] = merged(out[key], value)
        else:
            out[key] = value
    return out


def read_config(path, seen=()):
    need(path)
    if path in seen:
        raise CannotRun("%s includes itself" % path)
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except tomllib.TOMLDecodeError as err:
        raise CannotRun("%s: %s" % (path, err))
    includes = config.pop("include", [])
    base = {}
    for name in [includes] if isinstance(includes, str) else includes:
        base = merged(base, read_config(os.path.join(ROOT, name), seen + (path,)))
    return merged(base, config)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r'^\s*(cell|pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|^\s*direction\s*:\s*"?(\w+)'
    r'|^\s*(ff|latch|ff_bank|latch_bank)\s*\('
    r'|^\s*(clock_gating_integrated_cell)\s*:', re.M)


def liberty_text(path):
    need(path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_cells(paths):
    """{cell: {"outputs", "sequential", "clock_gate"}} of the standard-cell libraries."""
    cells = {}
    for path in paths:
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(liberty_text(path)):
            group, name, direction, storage, gate = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"outputs": set(), "sequential": False, "clock_gate": False})
                pin = None
            elif group:
                pin = name
            elif cell is None:
                continue
            elif direction:
                if pin and direction == "output":
                    cell["outputs"].add(pin)
            elif storage:
                cell["sequential"] = True
            elif gate:
                cell["clock_gate"] = True
    return cells


def group_body(text, start, where):
    """Text between the brace that follows start and its match."""
    opening = text.find("{", start)
    if opening < 0:
        raise CannotRun("%s: group without a body" % where)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise CannotRun("%s: unbalanced braces" % where)


def unit(text, key, units, path):
    match = re.search(r'%s\s*:\s*"?\s*([\d.eE+-]+)\s*([a-zA-Z]+)' % key, text)
    if not match or match.group(2).lower() not in units:
        raise CannotRun("%s: cannot read %s" % (path, key))
    return number(match.group(1), path) * units[match.group(2).lower()]


def read_macro(path):
    """Cell name, whether it is a memory, and its clock pin and energy per transition in J."""
    text = liberty_text(path)
    match = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not match:
        raise CannotRun("%s: no cell" % path)
    name = match.group(1)
    body = group_body(text, match.end(), path)
    macro = {"cell": name, "path": path, "memory": bool(re.search(r"^\s*memory\s*\(", body, re.M))}
    if not macro["memory"]:
        return macro

    clocks = []
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', body, re.M):
        pin_body = group_body(body, pin.end(), "%s pin %s" % (path, pin.group(1)))
        if re.search(r"^\s*clock\s*:\s*true", pin_body, re.M):
            clocks.append((pin.group(1), pin_body))
    if len(clocks) != 1:
        raise CannotRun("%s: %d clock pins in %s, expected one" % (path, len(clocks), name))
    macro["clock_pin"], pin_body = clocks[0]

    where = "%s pin %s" % (path, macro["clock_pin"])
    groups = [group_body(pin_body, found.end(), where)
              for found in re.finditer(r"^\s*internal_power\s*\(\s*\)", pin_body, re.M)]
    if len(groups) != 1 or "when" in groups[0]:
        raise CannotRun("%s: expected one internal_power group without a condition" % where)
    energies = []
    for edge in ("rise_power", "fall_power"):
        table = re.search(r"%s\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)" % edge, groups[0])
        if not table:
            raise CannotRun("%s: no %s table" % (where, edge))
        values = {number(value, where) for value in re.findall(r"[-+\d.eE]+", table.group(1))}
        # A table that varies with slew needs the pin's slew, which the run does not keep.
        if len(values) != 1:
            raise CannotRun("%s: %s varies with slew (%s)" % (where, edge, sorted(values)))
        energies.append(values.pop())

    # Liberty energy is in voltage_unit squared times capacitive_load_unit.
    volts = unit(text, "voltage_unit", {"v": 1.0, "mv": 1e-3}, path)
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
    farads = {"pf": 1e-12, "ff": 1e-15}
    if not load or load.group(2).lower() not in farads:
        raise CannotRun("%s: cannot read capacitive_load_unit" % path)
    joules = volts * volts * number(load.group(1), path) * farads[load.group(2).lower()]
    macro["energy_j"] = sum(energies) / 2 * joules
    return macro


def liberty_paths(folder):
    """Standard-cell libraries of the power run, and its macro libraries."""
    script = need(os.path.join(folder, "power", "power.tcl"))
    with open(script) as stream:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.M)
    if not match:
        raise CannotRun("%s: no list of libraries" % script)
    listed = re.findall(r'"([^"]+)"', match.group(1))
    macros = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not macros:
        raise CannotRun("missing file %s" % os.path.join(folder, "power", "macro*.lib"))
    names = {os.path.basename(path) for path in macros}
    return [path for path in listed if os.path.basename(path) not in names], macros


# ----------------------------------------------------------------------------
# Instance power and activity
# ----------------------------------------------------------------------------
def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != header:
            raise CannotRun("%s: the header is not %s" % (path, "\t".join(header)))
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            where = "%s line %d" % (path, line_number)
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise CannotRun("%s: cannot read %r" % (where, line.rstrip()[:80]))
            internal, switching, leakage, total = (number(value, where) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise CannotRun("%s: total_w is not the sum of its parts" % where)
            if fields[0] in rows:
                raise CannotRun("%s: %s is listed twice" % (where, fields[0]))
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise CannotRun("%s: no instances" % path)
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\(([^()"]+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    """{pin: (toggles per second, duty)}, with the names unescaped as the run applies them."""
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            # The file ends in the loop that applies the table.
            if line.startswith("foreach "):
                break
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = ACTIVITY.match(line)
            where = "%s line %d" % (path, line_number)
            if not match:
                raise CannotRun("%s: cannot read %r" % (where, line[:80]))
            toggles, duty = number(match.group(2), where), number(match.group(3), where)
            if toggles < 0 or not 0 <= duty <= 1:
                raise CannotRun("%s: activity out of range" % where)
            activity[match.group(1).replace("\\", "")] = (toggles, duty)
    if not activity:
        raise CannotRun("%s: no activity" % path)
    return activity


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def layout_def(report, path, copy=None):
    """The routed DEF that the run signed off, checked against its digest.

    A copy kept elsewhere, once build/ holds a later layout, may stand in.
    """
    named = [name for name in report["inputs"] if name.endswith(".def")]
    if len(named) != 1:
        raise CannotRun("%s: expected one DEF among the inputs, found %d" % (path, len(named)))
    def_path = need(copy or os.path.join(ROOT, named[0]))
    digest = hashlib.sha256()
    with open(def_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() != report["inputs"][named[0]]:
        raise CannotRun("%s is not the DEF that %s signed off" % (def_path, path))
    return def_path


def read_def(path):
    """Instance names of COMPONENTS, and the (instance, pin) pairs of each clock net."""
    components, clock_nets = set(), []
    section = None
    pairs, clock = [], False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                if section == "nets" and clock:
                    clock_nets.append(pairs)
                if stripped in ("END COMPONENTS", "END NETS"):
                    section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    components.add(stripped.split()[1].replace("\\", ""))
            elif stripped.startswith("- "):
                if clock:
                    clock_nets.append(pairs)
                head = stripped.split(" + ", 1)
                pairs = PAIR.findall(head[0])
                clock = "+ USE CLOCK" in stripped
            elif stripped.startswith("("):
                pairs += PAIR.findall(stripped.split(" + ", 1)[0])
                clock = clock or "+ USE CLOCK" in stripped
            elif stripped.startswith("+ USE CLOCK"):
                clock = True
    if not components or not clock_nets:
        raise CannotRun("%s: no components or no clock nets" % path)
    return components, clock_nets


def clock_network(clock_nets, rows, cells, skip):
    """Drivers of the clock nets, and every integrated clock gate."""
    network = set()
    for pairs in clock_nets:
        for instance, pin in pairs:
            if instance == "PIN":
                continue
            instance = instance.replace("\\", "")
            if instance in skip:
                continue
            if instance not in rows:
                raise CannotRun("clock net instance %s is not in instances.tsv" % instance)
            cell = rows[instance][0]
            if cell not in cells:
                raise CannotRun("no Liberty for %s (%s), which is on a clock net" % (cell, instance))
            if pin.replace("\\", "") in cells[cell]["outputs"]:
                network.add(instance)
    network |= {name for name, row in rows.items() if name not in skip and cells.get(row[0], {}).get("clock_gate")}
    return network


# ----------------------------------------------------------------------------
# Partition run
# ----------------------------------------------------------------------------
def partition_report(report, folder, cell):
    """Report of the partition's own run whose GDS the top took in."""
    candidates = sorted(set(glob.glob(os.path.join(os.path.dirname(folder), "*", "report.json"))
                            + glob.glob(os.path.join(ROOT, "build", "signoff", "*", "report.json"))))
    taken = {digest for name, digest in report["inputs"].items() if name.endswith(".gds")}
    found = []
    for path in candidates:
        try:
            with open(path) as stream:
                run = json.load(stream)
        except (OSError, ValueError):
            continue
        own = {digest for name, digest in (run.get("inputs") or {}).items() if name.endswith(".gds")}
        if run.get("top") == cell and own & taken:
            found.append((not run.get("not_run"), os.path.getmtime(path), path, run))
    if not found:
        raise CannotRun("no sign-off run of %s has the GDS that the top took in" % cell)
    _, _, path, run = max(found, key=lambda entry: entry[:3])
    value = (run.get("figures") or {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise CannotRun("%s: no figure power_mw" % path)
    return path, run, value


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def measure(folder, clock, def_copy=None):
    folder = os.path.abspath(folder)
    report_path = os.path.join(folder, "report.json")
    report = read_report(folder)
    run, mode, corner = workload(report, report_path)
    period_ns = clock_period_ns(report, clock, report_path)
    config_path = os.path.join(ROOT, "signoff", report["name"] + ".toml")
    macro_mw = (read_config(config_path).get("power") or {}).get("macro_mw")
    if not isinstance(macro_mw, dict):
        raise CannotRun("%s: no power.macro_mw" % config_path)

    standard, macro_libs = liberty_paths(folder)
    macros = {macro["cell"]: macro for macro in map(read_macro, macro_libs)}
    cells = read_cells(standard)
    rows = read_instances(folder)
    activity = read_activity(folder)
    components, clock_nets = read_def(layout_def(report, report_path, def_copy))
    if components != set(rows):
        words = ["%d %s (%s)" % (len(names), word, ", ".join(sorted(names)[:3]))
                 for word, names in (("missing", components - set(rows)), ("not in the DEF", set(rows) - components)) if names]
        raise CannotRun("instances.tsv does not list the instances of the DEF: %s" % ", ".join(words))

    memories = {name: row for name, row in rows.items() if macros.get(row[0], {}).get("memory")}
    partitions = {name: row for name, row in rows.items() if row[0] in macros and name not in memories}
    network = clock_network(clock_nets, rows, cells, set(memories) | set(partitions))

    # SRAM types
    per_macro, types = [], []
    for cell in sorted({row[0] for row in memories.values()}, key=lambda cell: (ROLES.get(cell, "~"), cell)):
        macro = macros[cell]
        if not isinstance(macro_mw.get(cell), (int, float)):
            raise CannotRun("%s: power.macro_mw has no figure for %s" % (config_path, cell))
        names = sorted((name for name, row in memories.items() if row[0] == cell), key=natural)
        sums = {"clock_pin": 0.0, "other_pins": 0.0, "leakage": 0.0}
        for name in names:
            _, internal, switching, leakage, _ = memories[name]
            wanted = {key: "%s.%s" % (name, pin) for key, pin in
                      (("clock", macro["clock_pin"]), ("access", ACCESS_PIN), ("write", WRITE_PIN))}
            for key, pin in wanted.items():
                if pin not in activity:
                    raise CannotRun("no activity for %s" % pin)
            toggles = activity[wanted["clock"]][0]
            clock_pin_mw = macro["energy_j"] * toggles * 1e3
            other_mw = (internal + switching) * 1e3 - clock_pin_mw
            if other_mw < -1e-6:
                raise CannotRun("%s: the clock pin alone (%.4f mW) exceeds its internal and switching power (%.4f mW)"
                                % (name, clock_pin_mw, (internal + switching) * 1e3))
            sums["clock_pin"] += clock_pin_mw
            sums["other_pins"] += other_mw
            sums["leakage"] += leakage * 1e3
            per_macro.append({"instance": name, "cell": cell,
                              "access": activity[wanted["access"]][1], "write": activity[wanted["write"]][1],
                              "edges": toggles * period_ns * 1e-9, "clock_pin_mw": clock_pin_mw})
        sums["fixed"] = macro_mw[cell] * len(names)
        types.append({"cell": cell, "role": ROLES.get(cell, cell), "count": len(names),
                      "energy_pj": macro["energy_j"] * 1e12, "each_fixed_mw": macro_mw[cell], **sums,
                      "sum": sum(sums.values())})

    # Partition
    partition = None
    if partitions:
        cell = {row[0] for row in partitions.values()}
        if len(cell) != 1:
            raise CannotRun("more than one hardened partition: %s" % ", ".join(sorted(cell)))
        cell = cell.pop()
        if cell in macro_mw:
            source, own_mw = "power.macro_mw", macro_mw[cell]
        else:
            path, _, own_mw = partition_report(report, folder, cell)
            source = "run " + os.path.basename(os.path.dirname(path))
        partition = {"cell": cell, "count": len(partitions), "source": source, "own_mw": own_mw,
                     "mw": own_mw * len(partitions) + sum(row[4] for row in partitions.values()) * 1e3}

    # Standard cells
    clock_mw = registers_mw = logic_mw = 0.0
    counts = {"clock": 0, "registers": 0, "logic": 0}
    for name, row in rows.items():
        if name in memories or name in partitions:
            continue
        if name in network:
            clock_mw += row[4] * 1e3
            counts["clock"] += 1
        elif cells.get(row[0], {}).get("sequential"):
            registers_mw += row[4] * 1e3
            counts["registers"] += 1
        else:
            logic_mw += row[4] * 1e3
            counts["logic"] += 1 if row[4] else 0

    total = sum(kind["sum"] for kind in types) + clock_mw + registers_mw + logic_mw + (partition["mw"] if partition else 0)
    figures = report["figures"]
    liberty_macros_mw = sum(kind["clock_pin"] + kind["other_pins"] + kind["leakage"] for kind in types)
    fixed_mw = sum(kind["fixed"] for kind in types)
    checks = [
        ("power_mw", figures["power_mw"], total),
        ("clock_power_mw", figures["clock_power_mw"], clock_mw),
        ("sequential_power_mw", figures["sequential_power_mw"], registers_mw),
        ("combinational_power_mw", figures["combinational_power_mw"], logic_mw),
        ("macro_power_mw", figures["macro_power_mw"], liberty_macros_mw + fixed_mw + (partition["mw"] if partition else 0)),
    ]
    for column, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        checks.append((key, figures[key], sum(row[column] for row in rows.values()) * 1e3))

    return {"folder": folder, "name": report["name"], "run": run, "mode": mode, "corner": corner,
            "period_ns": period_ns, "types": types, "clock_mw": clock_mw, "registers_mw": registers_mw,
            "logic_mw": logic_mw, "counts": counts, "partition": partition, "total": total,
            "power_mw": figures["power_mw"], "per_macro": per_macro, "checks": checks,
            "makeup": [("SRAM instances, Liberty", liberty_macros_mw), ("SRAM fixed figures", fixed_mw),
                       ("Partition, " + partition["source"] if partition else "Partition", partition["mw"] if partition else 0.0)]}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def group_rows(result):
    """(name, detail, mW) of each group, the detail being what may change between runs."""
    rows = []
    for kind in result["types"]:
        detail = "%d %s" % (kind["count"], kind["cell"])
        rows += [(kind["role"] + ", clock pin", detail, kind["clock_pin"]),
                 (kind["role"] + ", other pins", detail, kind["other_pins"]),
                 (kind["role"] + ", leakage", detail, kind["leakage"]),
                 (kind["role"] + ", fixed figure", "%d x %.1f mW" % (kind["count"], kind["each_fixed_mw"]), kind["fixed"]),
                 (kind["role"] + ", sum", "", kind["sum"])]
    counts = result["counts"]
    rows += [("Clock network", "%d cells" % counts["clock"], result["clock_mw"]),
             ("Registers", "%d cells" % counts["registers"], result["registers_mw"]),
             ("Logic", "%d cells with power" % counts["logic"], result["logic_mw"])]
    if result["partition"]:
        part = result["partition"]
        rows.append(("Partition %s" % part["cell"], part["source"], part["mw"]))
    rows += [("Total", "", result["total"]), ("power_mw of report.json", "", result["power_mw"])]
    return rows


def labelled(name, *details):
    details = [detail for detail in dict.fromkeys(details) if detail]
    return "%s (%s)" % (name, ", then ".join(details)) if details else name


def clock_pin_rows(result):
    return [(kind["role"], "%d" % kind["count"], "%.4g" % kind["energy_pj"],
             "%.4f" % (sum(m["edges"] for m in result["per_macro"] if m["cell"] == kind["cell"]) / kind["count"]),
             kind["clock_pin"]) for kind in result["types"]]


def render(headers, rows, caption):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in text + [headers]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. table:: " + caption, "", "   " + rule,
             "   " + "  ".join(head.ljust(width) for head, width in zip(headers, widths)).rstrip(), "   " + rule]
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text]
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def mw(value):
    return "%.3f" % value


def change(before, after, digits=3):
    step = round(after - before, digits)
    return "%+.*f" % (digits, step + 0.0)


def title(result):
    return "%s (run %s, mode %s, corner %s)" % (result["name"], result["run"], result["mode"], result["corner"])


def tables(result):
    out = [render(["Group", "mW"], [(labelled(name, detail), mw(value)) for name, detail, value in group_rows(result)],
                  "Power by group, %s" % title(result))]
    out.append(render(["SRAMs", "Macros", "Energy per edge, pJ", "Clock edges per cycle", "Clock pins, mW"],
                      [row[:4] + (mw(row[4]),) for row in clock_pin_rows(result)],
                      "SRAM clock pins, %s" % title(result)))
    out.append(render(["Instance", "Cell", "Access rate", "Write rate", "Clock edges per cycle", "Clock pin, mW"],
                      [("``%s``" % m["instance"], m["cell"], "%.4f" % m["access"], "%.4f" % m["write"],
                        "%.4f" % m["edges"], "%.4f" % m["clock_pin_mw"]) for m in result["per_macro"]],
                      "Per SRAM, %s" % title(result)))
    out.append(render(["Part of macro_power_mw", "mW"],
                      [(label, mw(value)) for label, value in result["makeup"]]
                      + [("Sum", mw(sum(value for _, value in result["makeup"])))],
                      "Make-up of macro_power_mw, %s" % title(result)))
    out.append(render(["Figure", "report.json, mW", "Groups, mW", "Difference, mW"],
                      [(key, mw(figure), mw(ours), change(figure, ours)) for key, figure, ours in result["checks"]],
                      "Groups against report.json, %s" % result["name"]))
    return "\n".join(out)


def side_by_side(before, after):
    names = (before["name"], after["name"])
    out = []
    first, second = group_rows(before), group_rows(after)
    if [row[0] for row in first] != [row[0] for row in second]:
        raise CannotRun("the two runs have different groups")
    out.append(render(["Group", names[0] + ", mW", names[1] + ", mW", "Change, mW"],
                      [(labelled(name, old_detail, new_detail), mw(old), mw(new), change(old, new))
                       for (name, old_detail, old), (_, new_detail, new) in zip(first, second)],
                      "Power by group, %s against %s" % (title(after), title(before))))
    out.append(render(["SRAMs", "Edges per cycle, " + names[0], "Edges per cycle, " + names[1],
                       names[0] + ", mW", names[1] + ", mW", "Change, mW"],
                      [(old[0], old[3], new[3], mw(old[4]), mw(new[4]), change(old[4], new[4]))
                       for old, new in zip(clock_pin_rows(before), clock_pin_rows(after))],
                      "SRAM clock pins, %s against %s" % names[::-1]))
    earlier = {m["instance"]: m for m in before["per_macro"]}
    rows = []
    for m in after["per_macro"]:
        if m["instance"] not in earlier:
            raise CannotRun("%s is not an SRAM of %s" % (m["instance"], names[0]))
        old = earlier[m["instance"]]
        rows.append(("``%s``" % m["instance"], "%.4f" % old["access"], "%.4f" % m["access"],
                     "%.4f" % old["write"], "%.4f" % m["write"], "%.4f" % old["edges"], "%.4f" % m["edges"],
                     "%.4f" % old["clock_pin_mw"], "%.4f" % m["clock_pin_mw"], change(old["clock_pin_mw"], m["clock_pin_mw"], 4)))
    out.append(render(["Instance", "Access, before", "Access, after", "Write, before", "Write, after",
                       "Edges, before", "Edges, after", "Clock pin, before", "Clock pin, after", "Change, mW"],
                      rows, "Per SRAM, %s (before) and %s (after), clock pin in mW" % names))
    out.append(render(["Figure", names[0] + ", mW", names[1] + ", mW", "Change, mW"],
                      [(key, mw(old), mw(new), change(old, new))
                       for (key, old, _), (_, new, _) in zip(before["checks"], after["checks"])],
                      "report.json figures, %s against %s" % names[::-1]))
    return "\n".join(out)


def write_csv(path, results):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["run", "table", "row", "column", "value"])
        for result in results:
            for name, detail, value in group_rows(result):
                writer.writerow([result["name"], "groups", labelled(name, detail), "mW", "%.6f" % value])
            for m in result["per_macro"]:
                for key in ("access", "write", "edges", "clock_pin_mw"):
                    writer.writerow([result["name"], "per_macro", m["instance"], key, "%.6g" % m[key]])
            for key, figure, ours in result["checks"]:
                writer.writerow([result["name"], "report", key, "report_mw", "%.6f" % figure])
                writer.writerow([result["name"], "report", key, "groups_mw", "%.6f" % ours])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="sign-off output folder of the top")
    parser.add_argument("--before", help="earlier sign-off output folder to compare with")
    parser.add_argument("--csv", help="also write the tables as CSV")
    parser.add_argument("--clock", default="clk", help="clock of the SRAMs (default clk)")
    parser.add_argument("--def", dest="def_file", help="copy of the run's DEF")
    parser.add_argument("--before-def", help="copy of the earlier run's DEF")
    args = parser.parse_args()

    try:
        runs = [(args.before, args.before_def), (args.folder, args.def_file)]
        results = [measure(folder, args.clock, copy) for folder, copy in runs if folder]
        print(side_by_side(*results) if args.before else tables(results[0]))
        if args.csv:
            write_csv(args.csv, results)
    except CannotRun as err:
        print("power_groups.py: cannot run: %s" % err, file=sys.stderr)
        return 2

    status = 0
    for result in results:
        gap = result["total"] - result["power_mw"]
        if abs(gap) > TOLERANCE_MW:
            print("power_groups.py: %s: the groups add up to %.3f mW, power_mw is %.3f mW (%+.3f, limit %g)"
                  % (result["name"], result["total"], result["power_mw"], gap, TOLERANCE_MW), file=sys.stderr)
            status = 1
        else:
            print("power_groups.py: %s: groups reconcile with power_mw within %+.4f mW"
                  % (result["name"], gap), file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
