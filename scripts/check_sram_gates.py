#!/usr/bin/env python3
# ============================================================================
# check_sram_gates.py : every SRAM clocked through its own gate
# ============================================================================
"""Usage: check_sram_gates.py DEF [--lef-dir DIR]

Fails unless each SRAM macro's clock pin is driven by a clock gate that
drives nothing else, whose clock comes from a buffer or inverter of the
clock tree, whose enable is driven by logic (not a tie cell) and whose
test enable is tied low. Prints each macro's gate and its distance from
the macro's clock pin.
"""

import argparse
import math
import re
import sys

SRAM_MASTERS = ("fakeram_256x64", "fakeram7_128x64")
TREE_CELL = re.compile(r"^(BUF|INV|HB)")
GATE_CELL = re.compile(r"^ICG\w*DC_")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")
OUTPUT_PINS = {"Y", "GCLK", "H", "L", "QN", "Q"}


def fail(message):
    print(f"FAIL check_sram_gates: {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not (units and components and nets):
        fail(f"{path} has no UNITS, COMPONENTS or NETS section")

    places = {}
    for entry in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            places[name] = (master, None if x is None else (int(x), int(y), orient))

    pins = {}
    for entry in nets.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        head = found.group(2).split("+")[0]
        pins[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return int(units.group(1)), places, pins


def lef_clock_pin(lef_dir, master):
    path = f"{lef_dir}/{master}.lef"
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pin = re.search(r"PIN clk\b.*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.S)
    if not (size and pin):
        fail(f"{path} has no SIZE or clk pin shape")
    x0, y0, x1, y1 = map(float, pin.groups())
    return float(size.group(1)), float(size.group(2)), (x0 + x1) / 2, (y0 + y1) / 2


def pin_location(place, size, point, dbu):
    x, y, orient = place
    width, height = size
    px, py = point
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return x / dbu + px, y / dbu + py


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    args = parser.parse_args()

    dbu, places, nets = read_def(args.def_file)
    on_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            on_net[(inst, pin)] = net

    def driver(net):
        found = [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN" and pin in OUTPUT_PINS]
        return found[0] if len(found) == 1 else None

    macros = sorted(name for name, (master, _) in places.items() if master in SRAM_MASTERS)
    if not macros:
        fail(f"no SRAM macro in {args.def_file}")

    faults = []
    for macro in macros:
        master, place = places[macro]
        net = on_net.get((macro, "clk"))
        if net is None:
            faults.append(f"{macro}: clock pin unconnected")
            continue
        others = [(inst, pin) for inst, pin in nets[net] if inst != macro]
        gates = [inst for inst, pin in others if pin == "GCLK" and GATE_CELL.match(places.get(inst, ("",))[0])]
        if len(others) != 1 or len(gates) != 1:
            names = ", ".join(f"{inst}/{pin}" for inst, pin in others)
            faults.append(f"{macro}: clock net {net} joins {names}, not a gate of its own")
            continue
        gate = gates[0]

        clock = driver(on_net.get((gate, "CLK"), ""))
        if clock is None or not TREE_CELL.match(places[clock[0]][0]):
            faults.append(f"{macro}: gate {gate} is not clocked from the tree")
        enable = driver(on_net.get((gate, "ENA"), ""))
        if enable is None or TIE_HIGH.match(places[enable[0]][0]):
            faults.append(f"{macro}: gate {gate} enable is tied or undriven")
        test = driver(on_net.get((gate, "SE"), ""))
        if test is None or not TIE_LOW.match(places[test[0]][0]):
            faults.append(f"{macro}: gate {gate} test enable is not tied low")

        width, height, px, py = lef_clock_pin(args.lef_dir, master)
        pin_x, pin_y = pin_location(place, (width, height), (px, py), dbu)
        gate_x, gate_y = places[gate][1][0] / dbu, places[gate][1][1] / dbu
        distance = math.hypot(gate_x - pin_x, gate_y - pin_y)
        print(f"{macro:45s} {gate:45s} {distance:6.1f} um from the clock pin")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        fail(f"{len(faults)} of {len(macros)} SRAM clock pins")
    print(f"PASS check_sram_gates: {len(macros)} SRAM clock pins on gates of their own")


if __name__ == "__main__":
    main()
