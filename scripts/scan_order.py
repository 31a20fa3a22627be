#!/usr/bin/env python3
# ============================================================================
# scan_order.py : scan chains and flip-flop order of a netlist
# ============================================================================

import argparse
import sys
from pathlib import Path

from scan_flush import BUFFER, INVERTER, SCAN_FLOP, Broken, read_netlist, resolve_pins

CLOCK_GATE = 'ICG'


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# Walks from a scan output back through QN to SI, as scan_flush.py does, and
# keeps each flip-flop's name, so that the list runs from scan_out to scan_in.
def trace(module, net, modules, prefix, flops):
    drivers = module.drivers(modules)
    inversions = 0
    for _ in range(len(module.instances) + 1):
        if module.ports.get(net.split('[')[0]) == 'input':
            return net, inversions
        if net not in drivers:
            raise Broken(f'net {net} in {module.name} has no driver')
        instance, pin = drivers[net]
        cell = instance['type']
        if cell in modules:
            start, inner = trace(modules[cell], pin, modules, f'{prefix}{instance["name"]}/', flops)
            inversions += inner
            net = instance['pins'].get(start)
        elif SCAN_FLOP.match(cell):
            flops.append((f'{prefix}{instance["name"]}', cell))
            inversions += 1
            net = instance['pins'].get('SI')
        elif BUFFER.match(cell):
            net = instance['pins'].get('A')
        elif INVERTER.match(cell):
            inversions += 1
            net = instance['pins'].get('A')
        else:
            raise Broken(f'net {net} in {module.name} is driven by {cell} {instance["name"]}')
        if net is None:
            raise Broken(f'{cell} {instance["name"]} in {module.name} has no scan input')
    raise Broken(f'chain through {module.name} does not end')


# The clock port of a top flip-flop, through the tree's buffers and gates
def clock_port(module, instance, modules):
    drivers = module.drivers(modules)
    net = instance['pins'].get('CLK')
    for _ in range(256):
        if net is None:
            break
        if module.ports.get(net.split('[')[0]) == 'input':
            return net
        if net not in drivers:
            break
        driver, _ = drivers[net]
        cell = driver['type']
        if BUFFER.match(cell) or INVERTER.match(cell) or cell.startswith('CKINV'):
            net = driver['pins'].get('A')
        elif cell.startswith(CLOCK_GATE):
            net = driver['pins'].get('CLK')
        else:
            break
    return '?'


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Scan chains of a stitched netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', nargs='*', default=[])
    parser.add_argument('--lengths', help='scan_chains.txt of the layout flow')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        for path in [args.netlist] + args.block:
            if not Path(path).is_file():
                raise Broken(f'netlist {path} is missing')
        modules = read_netlist(args.netlist)
        top = next(iter(modules.values()))
        for path in args.block:
            modules.update(read_netlist(path))
        resolve_pins(modules)
        count = len(top.port_bits('scan_out'))
        if count < 1 or 'scan_out' not in top.ports:
            raise Broken(f'{top.name} has no scan_out port')
    except (Broken, OSError, ValueError) as fault:
        print(f'scan_order: cannot run: {fault}')
        return 2

    by_name = {instance['name']: instance for instance in top.instances}
    chains = []
    faults = []
    for chain in range(count):
        flops = []
        try:
            start, inversions = trace(top, f'scan_out[{chain}]', modules, '', flops)
        except Broken as fault:
            faults.append(f'chain {chain}: {fault}')
            continue
        if start != f'scan_in[{chain}]':
            faults.append(f'chain {chain} starts at {start}')
        flops.reverse()
        last = by_name.get(flops[-1][0]) if flops else None
        clock = clock_port(top, last, modules) if last else '?'
        chains.append((chain, start, f'scan_out[{chain}]', clock, flops, inversions))

    if args.lengths:
        expected = {}
        for line in Path(args.lengths).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0].isdigit():
                expected[int(words[0])] = int(words[1])
        for chain, _, _, _, flops, _ in chains:
            if expected.get(chain) != len(flops):
                faults.append(f'chain {chain} holds {len(flops)} flip-flops, the layout flow stitched {expected.get(chain)}')

    lines = ['# Scan chains of ' + top.name,
             '# Every scan flip-flop (SDFH) has only QN, so each stage inverts the shifted data.',
             '# Inversions count the flip-flops and any inverters between them, scan_in to scan_out.',
             '',
             f'{"chain":>5}  {"scan_in":<12}  {"scan_out":<13}  {"clock":<8}  {"length":>6}  {"inversions":>10}  {"parity":<8}']
    for chain, start, end, clock, flops, inversions in chains:
        parity = 'inverted' if inversions % 2 else 'true'
        lines.append(f'{chain:>5}  {start:<12}  {end:<13}  {clock:<8}  {len(flops):>6}  {inversions:>10}  {parity:<8}')
    for chain, start, end, _, flops, _ in chains:
        lines += ['', f'# chain {chain}, from {start} to {end}']
        lines += [f'{chain} {position} {name} {cell}' for position, (name, cell) in enumerate(flops, 1)]
    Path(args.out).write_text('\n'.join(lines) + '\n')

    print(f'scan_order: {len(chains)} chains, {sum(len(chain[4]) for chain in chains)} flip-flops')
    for fault in faults:
        print(f'FAIL scan_order {fault}')
    return 1 if faults or len(chains) != count else 0


if __name__ == '__main__':
    sys.exit(main())
