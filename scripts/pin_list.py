#!/usr/bin/env python3
# ============================================================================
# pin_list.py : top pins with edge, layer, location and budget
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == 'PINS':
                    in_pins = True
                elif words[0] == 'COMPONENTS' and units is None:
                    break
                continue
            if words[:2] == ['END', 'PINS']:
                break
            if words[0] == '-':
                pin = {'name': words[1], 'special': 'SPECIAL' in words, 'layer': None, 'at': None}
                if 'DIRECTION' in words:
                    pin['direction'] = words[words.index('DIRECTION') + 1].lower()
                pins.append(pin)
            elif pin is None:
                continue
            if '+ LAYER' in line and pin['layer'] is None:
                pin['layer'] = words[words.index('LAYER') + 1]
            placed = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', line)
            if placed and pin['at'] is None:
                pin['at'] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None or not in_pins:
        raise CannotRun(f'{path} has no units, die area or PINS section')
    if not pins:
        raise CannotRun(f'{path} has no pins')
    return units, die, pins


def edge_of(at, die):
    x, y = at
    gaps = {'west': x - die[0], 'south': y - die[1], 'east': die[2] - x, 'north': die[3] - y}
    return min(gaps, key=gaps.get)


# ----------------------------------------------------------------------------
# Budget table and constraints
# ----------------------------------------------------------------------------
def read_budgets(path):
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith('9.1 Port budgets'))
    except StopIteration:
        raise CannotRun(f'{path} has no section 9.1 Port budgets')
    rules = []
    rulers = 0
    for line in lines[start:]:
        if line.startswith('===='):
            rulers += 1
            if rulers == 3:
                break
            continue
        if rulers != 2 or not line.strip():
            continue
        ports, edge, clock, delay = re.split(r'\s{2,}', line.strip(), maxsplit=3)
        share = re.match(r'(\d+)% of the period', delay)
        fixed = re.match(r'(\d+) ps', delay)
        rules.append({
            'patterns': re.findall(r'``([^`]+)``', ports),
            'others': ports.startswith('others'),
            'shift': 'shift' in ports,
            'edge': None if edge == '.' else edge,
            'fixed': int(fixed.group(1)) if fixed else None,
            'share': int(share.group(1)) / 100 if share else None,
        })
    if not rules:
        raise CannotRun(f'{path}: the budget table of section 9.1 is empty')
    return rules


DELAY = re.compile(r'^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\].* -max .*\[get_ports \{(\S+)\}\]')
CLOCK = re.compile(r'^create_clock -name (\S+) -period (\S+)')


def read_constraints(path):
    periods = {}
    delays = {}
    for line in Path(path).read_text().splitlines():
        clock = CLOCK.match(line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        delay = DELAY.match(line)
        if delay:
            delays[delay.group(4)] = (delay.group(3), float(delay.group(2)))
    if not periods or not delays:
        raise CannotRun(f'{path} has no clocks or port delays')
    return periods, delays


def budget(name, rules, periods, delays, shift):
    if name not in delays:
        return None, None, None
    clock, constrained = delays[name]
    base = name.split('[')[0]
    for rule in rules:
        if rule['shift'] != shift:
            continue
        named = not (rule['others'] or rule['shift'])
        if named and not any(fnmatch.fnmatch(base, pattern) for pattern in rule['patterns']):
            continue
        if rule['fixed'] is not None:
            return clock, rule['fixed'], rule['edge']
        return clock, rule['share'] * periods[clock], rule['edge']
    return clock, None, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Pin list of a routed block')
    parser.add_argument('def_path', metavar='DEF')
    parser.add_argument('--specification', required=True)
    parser.add_argument('--func', required=True, help='written SDC of mode func')
    parser.add_argument('--shift', required=True, help='written SDC of mode shift')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_path)
        rules = read_budgets(args.specification)
        func_periods, func_delays = read_constraints(args.func)
        shift_periods, shift_delays = read_constraints(args.shift)
    except (CannotRun, OSError, ValueError) as fault:
        print(f'pin_list: cannot run: {fault}')
        return 2

    # Others in func come after the named groups in the table.
    rules.sort(key=lambda rule: rule['others'])
    faults = []
    rows = []
    for pin in pins:
        if pin['special']:
            continue
        if pin['at'] is None or pin['layer'] is None:
            faults.append(f'{pin["name"]} is not placed')
            continue
        edge = edge_of(pin['at'], die)
        clock, func_budget, spec_edge = budget(pin['name'], rules, func_periods, func_delays, False)
        _, shift_budget, _ = budget(pin['name'], rules, shift_periods, shift_delays, True)
        if spec_edge and edge != spec_edge:
            faults.append(f'{pin["name"]} is on the {edge} edge, the budget table gives {spec_edge}')
        if func_budget is not None and abs(func_delays[pin['name']][1] - func_budget) > 0.5:
            faults.append(f'{pin["name"]} is constrained to {func_delays[pin["name"]][1]:g} ps, '
                          f'the budget table gives {func_budget:g} ps')
        rows.append([pin['name'], pin.get('direction', ''), edge, pin['layer'],
                     f'{pin["at"][0] / units:.3f}', f'{pin["at"][1] / units:.3f}', clock or '',
                     '' if func_budget is None else f'{func_budget:g}',
                     '' if shift_budget is None else f'{shift_budget:g}'])

    with open(args.out, 'w', newline='') as stream:
        writer = csv.writer(stream)
        writer.writerow(['pin', 'direction', 'edge', 'layer', 'x_um', 'y_um', 'clock',
                         'func_budget_ps', 'shift_budget_ps'])
        writer.writerows(rows)

    edges = {}
    for row in rows:
        edges[row[2]] = edges.get(row[2], 0) + 1
    print(f'pin_list: {len(rows)} signal pins, ' + ', '.join(f'{count} {edge}' for edge, count in sorted(edges.items())))
    for fault in faults:
        print(f'FAIL pin_list {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
