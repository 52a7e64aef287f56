#!/usr/bin/env python3
"""Scan shift test builder"""

import argparse
import re
import sys
from pathlib import Path

# Stage kinds by cell name
SHIFT_CELLS = re.compile(r'^(SDFH|SDFL|DFFHQN|DFFLQN|DFFHQ|DFFLQ)')
INVERTING_CELLS = re.compile(r'^(SDFH|SDFL|DFFHQN|DFFLQN)')
LATCH_CELLS = re.compile(r'^(DLL|DHL)')

PREFIX = [0, 0, 1, 1, 0, 1, 0, 1]
MARGIN = 16


def progress(message):
    print(f'scan_shift: {message}', flush=True)


def fail(message):
    print(f'scan_shift: ERROR {message}', file=sys.stderr, flush=True)
    sys.exit(1)


def read_maps(paths):
    designs = {}
    for path in paths:
        design = None
        chain = None
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.split()
            where = f'{path}:{number}'
            if words[0] == 'design' and len(words) == 2:
                design = designs.setdefault(words[1], {})
                chain = None
            elif design is None:
                fail(f'{where}: a map starts with a design line')
            elif words[0] == 'chain' and len(words) == 4:
                if words[1] in design:
                    fail(f'{where}: chain {words[1]} given twice')
                chain = {'name': words[1], 'in': words[2], 'out': words[3], 'elements': []}
                design[words[1]] = chain
            elif chain is None:
                fail(f'{where}: element before any chain line')
            elif words[0] in ('flop', 'lockup') and len(words) == 3:
                chain['elements'].append((words[0], words[1], words[2]))
            elif words[0] == 'block' and len(words) == 4:
                chain['elements'].append(('block', words[1], words[2], words[3]))
            else:
                fail(f'{where}: cannot parse "{raw.strip()}"')
    return designs


def read_netlists(paths):
    """Module ports and instance cells of each module, from the netlists' text."""
    modules = {}
    module = None
    keywords = {'input', 'output', 'inout', 'wire', 'reg', 'assign', 'module', 'endmodule',
                'supply0', 'supply1', 'tri', 'logic', 'parameter', 'localparam'}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        for statement in text.split(';'):
            # Drop an endmodule, which ends with no semicolon
            if re.match(r'\s*endmodule\b', statement):
                module = None
                statement = re.sub(r'^\s*endmodule\b', '', statement)
            words = statement.split()
            if not words:
                continue
            if words[0] == 'module':
                name = re.match(r'\s*module\s+(\\\S+|[\w$]+)', statement).group(1).lstrip('\\')
                module = modules.setdefault(name, {'ports': {}, 'cells': {}})
                for direction, width, names in re.findall(
                        r'\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w$]+)',
                        statement):
                    module['ports'][names] = (direction, width)
                continue
            if module is None:
                continue
            match = re.match(r'\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)',
                             statement, re.S)
            if match:
                direction, width, names = match.groups()
                for name in names.split(','):
                    name = name.strip()
                    if name:
                        module['ports'][name] = (direction, width)
                continue
            if words[0] in keywords:
                continue
            match = re.match(r'\s*([\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(', statement, re.S)
            if match:
                module['cells'][match.group(2).lstrip('\\')] = match.group(1)
    return modules


def expand(designs, modules, design, chain, path=''):
    """Flatten one chain into (kind, hierarchical name, cell) stages."""
    stages = []
    cells = modules.get(design, {}).get('cells')
    if cells is None:
        fail(f'no module {design} in the netlists')
    for element in chain['elements']:
        kind, instance = element[0], element[1]
        where = f'{design} chain {chain["name"]}: {kind} {instance}'
        if instance not in cells:
            fail(f'{where} is not in the netlist')
        if kind == 'block':
            block_design, block_chain = element[2], element[3]
            if cells[instance] != block_design:
                fail(f'{where} is a {cells[instance]}, not a {block_design}')
            if block_chain not in designs.get(block_design, {}):
                fail(f'{where}: no chain {block_chain} in the map of {block_design}')
            stages += expand(designs, modules, block_design, designs[block_design][block_chain],
                             f'{path}{instance}.')
            continue
        cell = element[2]
        if cells[instance] != cell:
            fail(f'{where} is a {cells[instance]} in the netlist, not a {cell}')
        if kind == 'flop' and not SHIFT_CELLS.match(cell):
            fail(f'{where}: {cell} is not a known flop')
        if kind == 'lockup' and not LATCH_CELLS.match(cell):
            fail(f'{where}: {cell} is not a known latch')
        stages.append((kind, path + instance, cell))
    return stages


def stimulus(index, cycles):
    """The fixed prefix, then a 16-bit LFSR seeded by the chain's index."""
    bits = list(PREFIX)
    state = 0xACE1 ^ (index * 0x9E37 & 0xFFFF) or 1
    while len(bits) < cycles:
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits[:cycles]


def main():
    parser = argparse.ArgumentParser(description='Build the scan shift test of a stitched netlist.')
    parser.add_argument('--netlist', action='append', required=True, help='netlist file, repeatable')
    parser.add_argument('--map', action='append', required=True, help='chain map file, repeatable')
    parser.add_argument('--top', required=True, help='module under test')
    parser.add_argument('--clock', action='append', default=[], help='clock port, driven by the shift clock')
    parser.add_argument('--set', action='append', default=[], metavar='PORT=VALUE',
                        help='input held at a value during the shift; other inputs are held at 0')
    parser.add_argument('--out', required=True, help='folder for the generated files')
    args = parser.parse_args()

    for path in args.netlist + args.map:
        if not Path(path).is_file():
            fail(f'missing {path}')

    progress(f'reading {len(args.map)} chain maps')
    designs = read_maps(args.map)
    if args.top not in designs:
        fail(f'no chain map for {args.top}')
    progress(f'reading {len(args.netlist)} netlists')
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f'no module {args.top} in the netlists')
    ports = modules[args.top]['ports']

    # Expand every chain of the top
    chains = []
    for name, chain in designs[args.top].items():
        stages = expand(designs, modules, args.top, chain)
        flops = [stage for stage in stages if stage[0] == 'flop']
        if not flops:
            fail(f'chain {name} has no flop')
        inversions = sum(1 for stage in flops if INVERTING_CELLS.match(stage[2]))
        lockups = len(stages) - len(flops)
        for port in (chain['in'], chain['out']):
            base = port.split('[')[0]
            if base not in ports:
                fail(f'chain {name}: no port {base} on {args.top}')
        chains.append({'name': name, 'in': chain['in'], 'out': chain['out'], 'length': len(flops),
                       'inversions': inversions, 'lockups': lockups})
        progress(f'chain {name}: {chain["in"]} to {chain["out"]}, {len(flops)} flops, '
                 f'{lockups} lockup latches, {inversions} inversions')

    # Check that every clock and held input exists
    held = {}
    for item in args.set:
        port, _, value = item.partition('=')
        if port not in ports or ports[port][0] != 'input' or value not in ('0', '1'):
            fail(f'cannot hold {item}')
        held[port] = value
    for port in args.clock:
        if port not in ports or ports[port][0] != 'input':
            fail(f'no clock input {port} on {args.top}')

    # Stimulus and expected outputs, one line a cycle, chain 0 rightmost
    longest = max(chain['length'] for chain in chains)
    cycles = 2 * longest + MARGIN
    count = len(chains)
    inputs = [stimulus(index, cycles) for index in range(count)]
    expected = []
    for index, chain in enumerate(chains):
        parity = chain['inversions'] % 2
        length = chain['length']
        expected.append(['x' if cycle < length else str(inputs[index][cycle - length] ^ parity)
                         for cycle in range(cycles)])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / 'scan_stimulus.mem', 'w') as file:
        for cycle in range(cycles):
            file.write(''.join(str(inputs[index][cycle]) for index in reversed(range(count))) + '\n')
    with open(out / 'scan_expected.mem', 'w') as file:
        for cycle in range(cycles):
            file.write(''.join(expected[index][cycle] for index in reversed(range(count))) + '\n')

    # Test setup for the bench: sizes, chain table and the instance
    scan_ports = {}
    for index, chain in enumerate(chains):
        scan_ports[chain['in']] = f'chain_in[{index}]'
        scan_ports[chain['out']] = f'chain_out[{index}]'
    connections = []
    spare_wires = []
    for port, (direction, width) in ports.items():
        bits, low = 1, 0
        if width:
            high, low = (int(value) for value in re.findall(r'\d+', width))
            bits, low = abs(high - low) + 1, min(high, low)
        names = [f'{port}[{low + bit}]' for bit in range(bits)] if width else [port]
        if direction == 'input':
            if port in args.clock:
                value = '{%d{scan_clock}}' % bits
            elif port in held:
                value = f"{bits}'b" + held[port] * bits
            else:
                value = '{' + ', '.join(scan_ports.get(name, "1'b0") for name in reversed(names)) + '}'
        elif direction == 'output':
            if not any(name in scan_ports for name in names):
                connections.append(f'    .{port}()')
                continue
            if not all(name in scan_ports for name in names):
                spare_wires.append(f'wire [{bits - 1}:0] spare_{port};')
            value = '{' + ', '.join(scan_ports.get(name, f'spare_{port}[{bit}]')
                                    for bit, name in reversed(list(enumerate(names)))) + '}'
        else:
            fail(f'inout port {port} is not supported')
        connections.append(f'    .{port}({value})')
    names = ', '.join(f'"{chain["name"]}"' for chain in chains)
    lengths = ', '.join(str(chain['length']) for chain in chains)
    setup = [
        f'localparam int CHAINS = {count};',
        f'localparam int CYCLES = {cycles};',
        f'localparam string CHAIN_NAME [CHAINS] = \'{{{names}}};',
        f'localparam int CHAIN_LENGTH [CHAINS] = \'{{{lengths}}};',
        'logic scan_clock;',
        'logic [CHAINS-1:0] chain_in;',
        'wire [CHAINS-1:0] chain_out;',
        *spare_wires,
        f'{args.top} dut (',
        ',\n'.join(connections),
        ');',
    ]
    (out / 'scan_shift_setup.svh').write_text('\n'.join(setup) + '\n')
    progress(f'{count} chains, longest {longest} flops, {cycles} shift cycles, files in {out}')


if __name__ == '__main__':
    main()
