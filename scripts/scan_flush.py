#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain flush test of a stitched netlist
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r'^SDFH')
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}
HAND_MODELS = re.compile(r'^`TXU_\w+\((\w+)\)', re.M)


class Broken(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self._drivers = None

    def port_bits(self, name):
        if name in self.ranges:
            return bits(name, *self.ranges[name])
        return [name]

    def connect(self, connection, width_of):
        connection = connection.strip()
        if connection.startswith('{'):
            return [net_name(part) for part in connection[1:-1].split(',')]
        name = net_name(connection)
        if name in self.ranges and width_of > 1:
            return bits(name, *self.ranges[name])
        return [name]

    def drivers(self, modules):
        if self._drivers is None:
            self._drivers = {}
            for instance in self.instances:
                child = modules.get(instance['type'])
                for pin, net in instance['pins'].items():
                    base = pin.split('[')[0]
                    output = (child.ports.get(base) == 'output') if child else base in OUTPUT_PINS
                    if output:
                        self._drivers[net] = (instance, pin)
        return self._drivers


PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
INSTANCE = re.compile(r'\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)
DECLARATION = re.compile(r'\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', re.S)


def read_netlist(path):
    modules = {}
    module = None
    text = re.sub(r'/\*.*?\*/|//[^\n]*', '', Path(path).read_text(), flags=re.S)
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'endmodule':
            words = words[1:]
            module = None
            if not words:
                continue
            statement = ' '.join(words)
        if words[0] == 'module':
            module = Module(words[1].split('(')[0])
            modules[module.name] = module
            continue
        if module is None:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(','):
                name = net_name(name)
                if msb is not None:
                    module.ranges[name] = (int(msb), int(lsb))
                if kind != 'wire':
                    module.ports[name] = kind
            continue
        if words[0] == 'assign':
            raise Broken(f'{path}: assign statements are not handled')
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, connection in PIN.findall(body):
            pins[pin] = connection
        module.instances.append({'type': cell, 'name': net_name(name), 'raw': pins})
    return modules


def resolve_pins(modules):
    for module in modules.values():
        for instance in module.instances:
            child = modules.get(instance['type'])
            pins = {}
            for pin, connection in instance.pop('raw').items():
                names = child.port_bits(pin) if child else [pin]
                nets = module.connect(connection, len(names))
                if not child and len(nets) > 1:
                    names = bits(pin, len(nets) - 1, 0)
                if len(nets) != len(names):
                    raise Broken(f'{instance["name"]}.{pin}: {len(nets)} nets on {len(names)} bits')
                pins.update(zip(names, nets))
            instance['pins'] = pins


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# Walks from a scan output back through QN to SI, through buffers and
# inverters, and into child modules by their own scan ports.
def trace(module, net, modules):
    drivers = module.drivers(modules)
    flops = 0
    inversions = 0
    limit = len(module.instances) + 1
    for _ in range(limit):
        if module.ports.get(net.split('[')[0]) == 'input':
            return net, flops, inversions
        if net not in drivers:
            raise Broken(f'net {net} in {module.name} has no driver')
        instance, pin = drivers[net]
        cell = instance['type']
        if cell in modules:
            start, child_flops, child_inversions = trace(modules[cell], pin, modules)
            flops += child_flops
            inversions += child_inversions
            net = instance['pins'].get(start)
        elif SCAN_FLOP.match(cell):
            flops += 1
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


def chains(top, modules):
    result = []
    outputs = top.port_bits('scan_out')
    for chain in range(len(outputs)):
        entry = {'chain': chain}
        try:
            start, flops, inversions = trace(top, f'scan_out[{chain}]', modules)
            if start != f'scan_in[{chain}]':
                raise Broken(f'starts at {start}')
            entry.update(length=flops, parity=inversions % 2)
        except Broken as fault:
            entry['fault'] = str(fault)
        result.append(entry)
    return result


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_models(liberty, hand_models, used, out):
    generated = out / 'liberty_cells.v'
    reads = ' '.join(f'read_liberty -ignore_miss_func {path};' for path in liberty)
    subprocess.run(['yosys', '-q', '-p', f'{reads} write_verilog -noattr {generated}'],
                   check=True, stdout=subprocess.DEVNULL)

    own = set(HAND_MODELS.findall(Path(hand_models).read_text()))
    kept = []
    found = set(own)
    for block in re.split(r'(?m)^(?=module )', generated.read_text()):
        match = re.match(r'module (\w+)', block)
        if match and match.group(1) in used and match.group(1) not in own:
            kept.append(block)
            found.add(match.group(1))
    models = out / 'cells.v'
    models.write_text('`timescale 1ns / 1ps\n' + ''.join(kept))
    return models, sorted(used - found)


# ----------------------------------------------------------------------------
# Testbench and stimulus
# ----------------------------------------------------------------------------
# Each chain gets a walking one at its own cycle, then an alternating
# pattern, each one longest chain long, then zeros while the rest comes out.
def stimulus(count, longest):
    cycles = 3 * longest + 8
    streams = []
    for chain in range(count):
        stream = []
        for cycle in range(cycles):
            if cycle < longest:
                stream.append(int(cycle == chain))
            elif cycle < 2 * longest:
                stream.append((cycle + chain) % 2)
            else:
                stream.append(0)
        streams.append(stream)
    return streams


def testbench(top, count, cycles, out):
    clocks = {'clk', 'axi_clk'}
    held = {'scan_en': "1'b1", 'rst_n': "1'b1", 'axi_rst_n': "1'b1"}
    lines = ['`timescale 1ns / 1ps', '', 'module scan_tb;', '']
    lines += [f'  localparam int CHAINS = {count};', f'  localparam int CYCLES = {cycles};', '']
    lines += ['  logic              clk     = 1\'b0;', '  logic              axi_clk = 1\'b0;',
              '  logic [CHAINS-1:0] scan_in = \'0;', '  wire  [CHAINS-1:0] scan_out;',
              '  logic [CHAINS-1:0] stimulus [CYCLES];', '  int                response;', '']
    lines += ['  always #5 clk     = ~clk;', '  always #5 axi_clk = ~axi_clk;', '']
    connections = []
    for port, direction in top.ports.items():
        width = len(top.port_bits(port))
        if port in clocks or port in ('scan_in', 'scan_out'):
            value = port
        elif port in held:
            value = held[port]
        elif direction == 'input':
            value = f"{width}'d0"
        else:
            value = ''
        connections.append(f'    .{port} ({value})')
    lines += [f'  {top.name} dut (', ',\n'.join(connections), '  );', '']
    lines += ['  initial begin',
              f'    $readmemb("{out / "stimulus.mem"}", stimulus);',
              f'    response = $fopen("{out / "response.txt"}", "w");',
              '    for (int cycle = 0; cycle < CYCLES; cycle++) begin',
              '      $fdisplay(response, "%b", scan_out);',
              '      scan_in = stimulus[cycle];',
              '      @(negedge clk);',
              '    end',
              '    $fclose(response);',
              '    $finish;',
              '  end', '', 'endmodule']
    path = out / 'scan_tb.sv'
    path.write_text('\n'.join(lines) + '\n')
    return path


def load(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ('chains.json', 'response.txt', 'result.txt', 'files.f'):
        (out / name).unlink(missing_ok=True)
    for path in [args.netlist] + args.block:
        if not Path(path).is_file():
            sys.exit(f'Scan flush: netlist {path} is missing')

    modules = read_netlist(args.netlist)
    top = next(iter(modules.values()))
    for path in args.block:
        modules.update(read_netlist(path))
    resolve_pins(modules)

    used = {instance['type'] for module in modules.values() for instance in module.instances}
    used -= set(modules) | set(args.macro)
    models, missing = cell_models(args.liberty, args.cells, used, out)
    if missing:
        sys.exit(f'Scan flush: no model for {", ".join(missing)}')
    return out, modules, top, models


def file_list(args, out, models, bench):
    sources = [Path(args.cells).resolve(), models] + [Path(path).resolve() for path in args.models]
    sources += [Path(path).resolve() for path in args.block + [args.netlist]] + [Path(bench).resolve()]
    (out / 'files.f').write_text(''.join(f'{path}\n' for path in sources))


def prepare(args):
    out, modules, top, models = load(args)
    found = chains(top, modules)
    lengths = [entry['length'] for entry in found if 'length' in entry]
    longest = max(lengths) if lengths else 1
    streams = stimulus(len(found), longest)
    cycles = len(streams[0])
    with open(out / 'stimulus.mem', 'w') as memory:
        for cycle in range(cycles):
            memory.write(''.join(str(streams[chain][cycle]) for chain in reversed(range(len(found)))) + '\n')

    file_list(args, out, models, testbench(top, len(found), cycles, out))
    (out / 'chains.json').write_text(json.dumps(
        {'netlist': str(Path(args.netlist).resolve()), 'longest': longest, 'chains': found,
         'streams': [''.join(map(str, stream)) for stream in streams]}))
    print(f'Scan flush: {top.name}, {len(found)} chains, {cycles} shift cycles')


def model_files(args):
    out, _, top, models = load(args)
    file_list(args, out, models, args.bench)
    print(f'Cell models: {top.name}, {models}')


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
def flush(stream, response, longest):
    inverted = stream.translate(str.maketrans('01', '10'))
    for delay in range(1, 2 * longest + 1):
        for parity, expected in enumerate((stream, inverted)):
            if response[delay:] == expected[:len(response) - delay]:
                return delay, parity
    return None


def check(args):
    out = Path(args.out).resolve()
    setup = out / 'chains.json'
    response_file = out / 'response.txt'
    if not setup.is_file():
        sys.exit('Scan flush: no chains.json, the preparation step failed')
    if not response_file.is_file():
        sys.exit('Scan flush: no response.txt, the simulation did not finish')
    data = json.loads(setup.read_text())
    rows = [line.strip() for line in response_file.read_text().split('\n') if line.strip()]
    count = len(data['chains'])
    if len(rows) != len(data['streams'][0]):
        sys.exit(f'Scan flush: {len(rows)} of {len(data["streams"][0])} cycles recorded')

    failures = 0
    report = [f'{"Chain":>5}  {"Netlist":>7}  {"Flushed":>7}  {"Output":>8}  Result']
    for entry in data['chains']:
        chain = entry['chain']
        response = ''.join(row[count - 1 - chain] for row in rows).lower()
        stream = data['streams'][chain]
        length = entry.get('length')
        observed = flush(stream, response, data['longest'])
        notes = []
        if 'fault' in entry:
            notes.append(f'netlist: {entry["fault"]}')
        if observed is None:
            full = length if length is not None else data['longest']
            unknown = [cycle for cycle in range(full, len(response)) if response[cycle] not in '01']
            detail = f'X from cycle {unknown[0]}' if unknown else 'no delay matches the input'
            notes.append(f'does not flush, {detail}')
        else:
            delay, parity = observed
            if length is not None and delay != length:
                notes.append(f'flushes after {delay} cycles, netlist has {length} flops')
            if length is not None and parity != entry['parity']:
                notes.append(f'output parity {parity}, netlist gives {entry["parity"]}')
        flushed = str(observed[0]) if observed else '-'
        parity = ('inverted' if observed[1] else 'true') if observed else '-'
        status = 'fail: ' + '; '.join(notes) if notes else 'pass'
        failures += bool(notes)
        report.append(f'{chain:>5}  {length if length is not None else "-":>7}  {flushed:>7}  {parity:>8}  {status}')

    report.append(f'{count - failures} passed, {failures} failed')
    (out / 'result.txt').write_text('\n'.join(report) + '\n')
    print('\n'.join(report))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description='Scan chain flush test')
    steps = parser.add_subparsers(dest='step', required=True)
    for step in ('prepare', 'models'):
        setup = steps.add_parser(step)
        setup.add_argument('--netlist', required=True)
        setup.add_argument('--block', nargs='*', default=[])
        setup.add_argument('--liberty', nargs='+', required=True)
        setup.add_argument('--cells', required=True)
        setup.add_argument('--models', nargs='*', default=[])
        setup.add_argument('--macro', nargs='*', default=['fakeram_256x64', 'fakeram7_128x64'])
        setup.add_argument('--out', required=True)
        if step == 'models':
            setup.add_argument('--bench', required=True)
    result = steps.add_parser('check')
    result.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        {'prepare': prepare, 'models': model_files, 'check': check}[args.step](args)
    except Broken as fault:
        sys.exit(f'Scan flush: {fault}')


if __name__ == '__main__':
    main()
