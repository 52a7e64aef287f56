#!/usr/bin/env python3
"""Flat timing of the top with its banks, every mode and corner"""

import argparse
import functools
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / 'flat_timing.tcl'
BANK_INSTANCES = ' '.join(f'u_bank{index}' for index in range(8))
NUMBER = r'(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)'
SUMMARY_LINES = {
    'setup': [('wns', re.compile(rf'^worst slack max {NUMBER}$')), ('tns', re.compile(rf'^tns max {NUMBER}$'))],
    'hold': [('wns', re.compile(rf'^worst slack min {NUMBER}$')), ('tns', re.compile(rf'^tns min {NUMBER}$'))],
}
TIMER_MESSAGE = re.compile(r'^\[(WARNING|INFO) [A-Z]+-\d+\]')
LISTED_DRIVERS = 60

# Drivers without parasitics that have no wire to annotate, by class
NO_WIRE_REASONS = {
    'unconnected': 'no net on the pin',
    'unloaded': 'its net reaches no load, so the router left it without a wire',
    'tie': 'a tie cell, whose constant starts no timed path',
}
FAIL_REASONS = {
    'loaded': 'drives loads, so its wire is missing from the parasitics',
    'partial': 'has parasitics for only part of its net',
}


BUDGET_LINES = {
    'input_max': re.compile(r'^set_input_delay \{\*\}\$outside -max (\d+) \$registered_inputs$'),
    'dlv_pop_max': re.compile(r'^set_input_delay \{\*\}\$outside -max (\d+) \[get_ports dlv_pop\]$'),
    'input_min': re.compile(r'^set_input_delay \{\*\}\$outside -min (-?\d+) \$bank_inputs$'),
    'output_max': re.compile(r'^set_output_delay \{\*\}\$outside -max (\d+) '
                             r'(?:\[all_outputs\]|\[delete_from_list \[all_outputs\] \$scan_outputs\])$'),
    'scan_input_max': re.compile(r'^set_input_delay \{\*\}\$outside -max (\d+) \$scan_inputs$'),
    'scan_output_max': re.compile(r'^set_output_delay \{\*\}\$outside -max (\d+) \$scan_outputs$'),
    'output_min': re.compile(r'^set_output_delay \{\*\}\$outside -min (-?\d+) \[all_outputs\]$'),
    'setup_uncertainty': re.compile(r'^set_clock_uncertainty -setup (\d+) \[get_clocks clk\]$'),
    'hold_uncertainty': re.compile(r'^set_clock_uncertainty -hold (\d+) \[get_clocks clk\]$'),
}
BUDGET_KINDS = ('input_setup', 'input_hold', 'output_setup', 'output_hold')


def bank_budgets(path):
    """The bank's port budgets and uncertainties, each from its one line of the bank's SDC."""
    found = {}
    for line in Path(path).read_text().splitlines():
        for key, pattern in BUDGET_LINES.items():
            match = pattern.match(line.strip())
            if match:
                if key in found:
                    raise ValueError(f'{path}: {key} is set twice')
                found[key] = match.group(1)
    # The scan ports have budgets of their own only where the SDC gives them
    for key, general in (('scan_input_max', 'input_max'), ('scan_output_max', 'output_max')):
        if key not in found and general in found:
            found[key] = found[general]
    missing = [key for key in BUDGET_LINES if key not in found]
    if missing:
        raise ValueError(f'{path}: no line for {", ".join(missing)}')
    return ' '.join(f'{key} {value}' for key, value in found.items())


def progress(message):
    print(f'flat_timing: {message}', flush=True)


def parse_report(path, bank_instances):
    """Slack, TNS, worst path ends, annotation, boundary nets, macro paths and budgets of one session's report."""
    if not path.is_file():
        raise ValueError(f'no report {path}')
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith('== '):
            name = line[3:].strip()
            sections[name] = []
        elif name is not None and line.strip():
            sections[name].append(line.strip())
    for needed in ('annotation', 'drivers', 'setup', 'hold', 'setup paths', 'hold paths', 'boundary',
                   'macros', 'macro paths', 'budgets', 'end'):
        if needed not in sections:
            raise ValueError(f'{path}: no {needed} section')

    result = {}
    for check, patterns in SUMMARY_LINES.items():
        values = {}
        for line in sections[check]:
            if TIMER_MESSAGE.match(line):
                continue
            for key, pattern in patterns:
                match = pattern.match(line)
                if match:
                    values[key] = float(match.group(1))
                    break
            else:
                raise ValueError(f'{path}: cannot parse "{line}" in the {check} section')
        if set(values) != {'wns', 'tns'}:
            raise ValueError(f'{path}: {check} section lacks slack or TNS')
        result[check] = values

    # Drivers without parasitics, as the timer counts and names them
    counts = {}
    listed = {}
    kind = None
    for line in sections['annotation']:
        match = re.fullmatch(r'Found (\d+) (partially )?unannotated drivers\.', line)
        if match:
            kind = 'partial' if match.group(2) else 'driver'
            counts[kind] = int(match.group(1))
            listed[kind] = []
        elif TIMER_MESSAGE.match(line):
            continue
        elif kind is not None:
            listed[kind].append(line)
        else:
            raise ValueError(f'{path}: cannot parse "{line}" in the annotation section')
    for kind in ('driver', 'partial'):
        if kind not in counts:
            raise ValueError(f'{path}: no {kind} count in the annotation section')
        if len(listed[kind]) != counts[kind]:
            raise ValueError(f'{path}: {counts[kind]} {kind} pins counted, {len(listed[kind])} named')
    result['unannotated'] = counts['driver']
    result['partial'] = counts['partial']

    # Their classes
    drivers = []
    for line in sections['drivers']:
        match = re.fullmatch(r'(driver|partial) (\S+) class (\w+) cell (\S+) net (\S+) loads (\d+|-)', line)
        if not match:
            raise ValueError(f'{path}: cannot parse "{line}" in the drivers section')
        kind, pin, group, cell, net, loads = match.groups()
        drivers.append({'kind': kind, 'pin': pin, 'class': group, 'cell': cell, 'net': net, 'loads': loads})
    for kind in ('driver', 'partial'):
        if sorted(driver['pin'] for driver in drivers if driver['kind'] == kind) != sorted(listed[kind]):
            raise ValueError(f'{path}: the drivers section does not name the {kind} pins of the annotation section')
    result['drivers'] = drivers

    for check in ('setup', 'hold'):
        lines = sections[f'{check} paths']
        ends = [line.split(':', 1)[1].split(' (')[0].strip()
                for line in lines if line.startswith(('Startpoint:', 'Endpoint:'))]
        if len(ends) < 2:
            raise ValueError(f'{path}: no worst {check} path')
        result[check]['path'] = f'{ends[0]} -> {ends[1]}'

    # Nets at the bank pins, with the pins on either side and the timer's wire
    boundary = []
    for line in sections['boundary']:
        match = re.fullmatch(rf'boundary (\S+) (\S+) net (\S+) outside (\d+) inside (\d+) wire {NUMBER}', line)
        if not match:
            raise ValueError(f'{path}: cannot parse "{line}" in the boundary section')
        instance, port, net, outside, inside, wire = match.groups()
        boundary.append({'instance': instance, 'port': port, 'net': net, 'outside': int(outside),
                         'inside': int(inside), 'wire': float(wire)})
    for instance in bank_instances:
        if not any(entry['instance'] == instance for entry in boundary):
            raise ValueError(f'{path}: no boundary nets of {instance}')
    result['boundary'] = boundary

    # Worst setup slack into and out of every memory
    macros = {}
    count = None
    for line in sections['macros']:
        match = re.fullmatch(r'macros (\d+)', line)
        if match and count is None:
            count = int(match.group(1))
            continue
        match = re.fullmatch(rf'macro_(in|out) (\S+) (\S+) (?:none|{NUMBER} from (\S+) to (\S+))', line)
        if not match:
            raise ValueError(f'{path}: cannot parse "{line}" in the macros section')
        side, instance, view, slack, start, end = match.groups()
        macro = macros.setdefault(instance, {'view': view})
        if side in macro:
            raise ValueError(f'{path}: {instance} has two {side} lines')
        macro[side] = None if slack is None else (float(slack), start, end)
    if count is None:
        raise ValueError(f'{path}: no macro count')
    if len(macros) != count or any(set(macro) != {'view', 'in', 'out'} for macro in macros.values()):
        raise ValueError(f'{path}: {count} macros counted, {len(macros)} reported, or a side missing')
    result['macros'] = macros

    # Every bank instance: its mean clock arrival, the worst margin of each
    # budget kind, and the count of pins that no clk path reaches
    budgets = {}
    for line in sections['budgets']:
        fields = line.split()
        if re.fullmatch(rf'bank \S+ registers \d+ mean_clock_arrival {NUMBER}', line):
            budgets.setdefault(fields[1], {})['mean'] = float(fields[5])
        elif re.fullmatch(rf'budget \S+ ({"|".join(BUDGET_KINDS)}) pins \d+ margin {NUMBER} at \S+', line):
            budgets.setdefault(fields[1], {})[fields[2]] = (float(fields[6]), fields[8])
        elif re.fullmatch(r'untimed \S+ \d+', line):
            budgets.setdefault(fields[1], {})['untimed'] = int(fields[2])
        elif re.fullmatch(r'untimed_pin \S+ \S+', line):
            budgets.setdefault(fields[1], {}).setdefault('untimed_pins', []).append(fields[2])
        elif not TIMER_MESSAGE.match(line):
            raise ValueError(f'{path}: cannot parse "{line}" in the budgets section')
    for instance in bank_instances:
        needed = ('mean', 'untimed') + BUDGET_KINDS
        if instance not in budgets or any(key not in budgets[instance] for key in needed):
            raise ValueError(f'{path}: budgets of {instance} incomplete')
    result['budgets'] = budgets
    return result


@functools.lru_cache(maxsize=None)
def spef_index(path, instances=()):
    """Wire capacitance in fF of each net that a SPEF file has a section for, and the net
    at each of its ports and at each pin of the given instances, all without escapes."""
    units = {'PF': 1000.0, 'FF': 1.0}
    names = {}
    capacitance = {}
    connections = {}
    scale = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith('*D_NET '):
                fields = line.split()
                if scale is None:
                    raise ValueError(f'{path}: no capacitance unit ahead of the nets')
                net = names.get(fields[1], fields[1]).replace('\\', '')
                capacitance[net] = float(fields[2]) * scale
            elif line.startswith('*P ') and net is not None:
                connections[line.split()[1].replace('\\', '')] = net
            elif line.startswith('*I ') and net is not None:
                instance, _, port = line.replace('\\', '').split()[1].rpartition(':')
                instance = names.get(instance, instance)
                if instance in instances:
                    connections[f'{instance}/{port}'] = net
            elif line[:1] == '*' and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif line.startswith('*C_UNIT '):
                value, unit = line.split()[1:3]
                if unit.upper() not in units:
                    raise ValueError(f'{path}: capacitance unit {unit}')
                scale = float(value) * units[unit.upper()]
    return capacitance, connections


def boundary_failures(boundary, top, bank):
    """Bank-boundary nets whose wire on one side the parasitics or the timer miss."""
    top_capacitance, top_connections = top
    bank_capacitance, bank_connections = bank
    failures = []
    nets = {}
    for entry in boundary:
        if entry['net'] == '-':
            continue
        pin = f'{entry["instance"]}/{entry["port"]}'
        net = entry['net'].replace('\\', '')
        top_net = top_connections.get(pin) or (net if net in top_capacitance else None)
        bank_net = bank_connections.get(entry['port'])
        if entry['outside'] and top_net is None:
            failures.append(f'bank pin {pin}: the top SPEF has no section for net {net}, '
                            f'with pins outside the bank: {entry["outside"]}')
        if entry['inside'] and bank_net is None:
            failures.append(f'bank pin {pin}: the bank SPEF has no section for port {entry["port"]}, '
                            f'with pins inside the bank: {entry["inside"]}')
        total = nets.setdefault(net, {'wire': entry['wire'], 'top': 0.0, 'banks': 0.0})
        if top_net is not None:
            total['top'] = top_capacitance[top_net]
        if bank_net is not None:
            total['banks'] += bank_capacitance[bank_net]
    for net, total in nets.items():
        expected = total['top'] + total['banks']
        if abs(total['wire'] - expected) > max(0.01, 0.001 * expected):
            failures.append(f'bank-boundary net {net}: the timer has {total["wire"]:.3f} fF of wire, '
                            f'its SPEF sections {expected:.3f} fF')
    return failures, len(nets)


def driver_failures(result):
    """Each driver without parasitics that is not in a class without a wire."""
    failures = []
    for driver in result['drivers']:
        if driver['kind'] == 'partial':
            failures.append(f'driver {driver["pin"]} ({driver["cell"]}, net {driver["net"]}, '
                            f'{driver["loads"]} loads) {FAIL_REASONS["partial"]}')
        elif driver['class'] not in NO_WIRE_REASONS:
            reason = FAIL_REASONS.get(driver['class'], f'is of the unknown class {driver["class"]}')
            failures.append(f'unannotated driver {driver["pin"]} ({driver["cell"]}, net {driver["net"]}, '
                            f'{driver["loads"]} loads) {reason}')
    return failures


def run_session(args, mode, corner):
    """One timer session for a mode and a corner."""
    name = f'{mode}_{corner}'
    report = args.out / f'{name}.rpt'
    log = args.out / f'{name}.log'
    report.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        'FLAT_TOP': args.top,
        'FLAT_TOP_NETLIST': str(args.top_netlist),
        'FLAT_BANK_NETLIST': str(args.bank_netlist),
        'FLAT_BANK_INSTANCES': args.bank_instances,
        'FLAT_TOP_SPEF': args.top_spef.format(corner=corner),
        'FLAT_BANK_SPEF': args.bank_spef.format(corner=corner),
        'FLAT_SDC': args.sdc.format(mode=mode),
        'FLAT_MODE': mode,
        'FLAT_CORNER': corner,
        'FLAT_REPORT': str(report),
    })
    try:
        environment['FLAT_BANK_BUDGETS'] = bank_budgets(args.bank_sdc.format(mode=mode))
    except (OSError, ValueError) as error:
        return name, f'bank budgets: {error}'
    for key in ('FLAT_TOP_SPEF', 'FLAT_BANK_SPEF', 'FLAT_SDC'):
        if not Path(environment[key]).is_file():
            return name, f'missing {environment[key]}'
    progress(f'{name}: started, log in {log}')
    start = time.monotonic()
    try:
        with open(log, 'w') as output:
            finished = subprocess.run(shlex.split(args.timer) + [str(SCRIPT)], env=environment,
                                      stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return name, f'timed out after {args.timeout} s'
    seconds = time.monotonic() - start
    if finished.returncode != 0:
        return name, f'the timer exited with {finished.returncode} after {seconds:.0f} s'
    try:
        result = parse_report(report, args.bank_instances.split())
        result['boundary_failures'], result['boundary_nets'] = boundary_failures(
            result['boundary'], spef_index(environment['FLAT_TOP_SPEF'], tuple(args.bank_instances.split())),
            spef_index(environment['FLAT_BANK_SPEF']))
    except (OSError, ValueError) as error:
        return name, str(error)
    result['seconds'] = seconds
    unwired_count = sum(driver['class'] in NO_WIRE_REASONS for driver in result['drivers']
                        if driver['kind'] == 'driver')
    progress(f'{name}: done in {seconds:.0f} s, {result["unannotated"]} drivers without parasitics '
             f'({unwired_count} without a wire), {result["partial"]} partly, {result["boundary_nets"]} '
             f'bank-boundary nets ({len(result["boundary_failures"])} failing), {len(result["macros"])} macros')
    return name, result


def main():
    parser = argparse.ArgumentParser(description='Flat timing of the top with its banks.')
    parser.add_argument('--timer', required=True, help='static timer command line, ahead of the script')
    parser.add_argument('--top', default='rlcrx')
    parser.add_argument('--top-netlist', type=Path, required=True)
    parser.add_argument('--bank-netlist', type=Path, required=True)
    parser.add_argument('--bank-instances', default=BANK_INSTANCES, help='space-separated instance paths')
    parser.add_argument('--top-spef', required=True, help='path with {corner}')
    parser.add_argument('--bank-spef', required=True, help='path with {corner}')
    parser.add_argument('--sdc', required=True, help='path with {mode}')
    parser.add_argument('--bank-sdc', required=True, help="the bank's constraints, path with {mode}")
    parser.add_argument('--modes', nargs='+', default=['func', 'mbist', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--timeout', type=int, default=1800, help='seconds a session')
    parser.add_argument('--jobs', type=int, default=1, help='sessions at once')
    parser.add_argument('--macro-slack', type=float, default=60.0,
                        help='least setup slack in ps into and out of each macro')
    parser.add_argument('--macro-count', type=int, default=34, help='macros the design holds')
    parser.add_argument('--macro-mode', default='func', help='mode whose macro paths are judged')
    parser.add_argument('--macro-corner', default='slow', help='corner whose macro paths are judged')
    args = parser.parse_args()

    missing = [path for path in (args.top_netlist, args.bank_netlist, SCRIPT) if not path.is_file()]
    for path in missing:
        progress(f'missing {path}')
    if missing:
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)

    # Run every mode at every corner
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    progress(f'{len(runs)} sessions, {args.jobs} at once')
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(lambda run: run_session(args, *run), runs))

    # Print the table and the verdict
    failures = []
    print(f'{"mode":<7} {"corner":<7} {"setup WNS":>10} {"setup TNS":>10} {"hold WNS":>9} '
          f'{"hold TNS":>9} {"unannotated":>11} {"no wire":>8} {"boundary":>8} {"macro":>7} {"time":>5}  '
          f'worst setup path')
    for mode, corner in runs:
        name = f'{mode}_{corner}'
        result = results[name]
        if isinstance(result, str):
            print(f'{mode:<7} {corner:<7} {"failed: " + result}')
            failures.append(f'{name}: {result}')
            continue
        setup, hold = result['setup'], result['hold']
        bad_drivers = driver_failures(result)
        slacks = [macro[side][0] for macro in result['macros'].values() for side in ('in', 'out') if macro[side]]
        worst_macro = f'{min(slacks):.1f}' if slacks else '-'
        print(f'{mode:<7} {corner:<7} {setup["wns"]:>10.1f} {setup["tns"]:>10.1f} {hold["wns"]:>9.1f} '
              f'{hold["tns"]:>9.1f} {result["unannotated"] + result["partial"]:>11} '
              f'{len(result["drivers"]) - len(bad_drivers):>8} {len(result["boundary_failures"]):>8} '
              f'{worst_macro:>7} {result["seconds"]:>5.0f}  {setup["path"]}')
        for check in ('setup', 'hold'):
            if result[check]['wns'] < 0:
                failures.append(f'{name}: {check} slack {result[check]["wns"]:.1f} ps, {result[check]["path"]}')
        for kind, found in (('drivers without parasitics', bad_drivers),
                            ('bank-boundary wires missing', result['boundary_failures'])):
            failures.extend(f'{name}: {failure}' for failure in found[:LISTED_DRIVERS])
            if len(found) > LISTED_DRIVERS:
                failures.append(f'{name}: {len(found) - LISTED_DRIVERS} more {kind}')
    print('Slack in ps, time in s. Unannotated counts the drivers without parasitics, no wire those of them '
          'that have no wire to annotate, boundary the bank-boundary nets whose wire on one side is missing, '
          'macro the worst setup slack into or out of a memory.')
    print('Reports in', args.out)

    # Drivers without parasitics, listed for the first session and where another differs
    parsed = [(f'{mode}_{corner}', results[f'{mode}_{corner}']) for mode, corner in runs
              if not isinstance(results[f'{mode}_{corner}'], str)]
    listed = None
    for name, result in parsed:
        entries = sorted(('partial' if driver['kind'] == 'partial' else driver['class'], driver['pin'],
                          driver['cell'], driver['net'], driver['loads']) for driver in result['drivers'])
        if entries == listed:
            continue
        print()
        classes = {}
        for entry in entries:
            classes[entry[0]] = classes.get(entry[0], 0) + 1
        print(f'Drivers without parasitics in {name}: {len(entries)}' +
              (' (the same in every session after it unless listed again)' if listed is None else ''))
        for group, count in sorted(classes.items()):
            reason = NO_WIRE_REASONS.get(group) or FAIL_REASONS.get(group, 'unknown class') + ', FAIL'
            print(f'  {group:<12} {count:>4}  {reason}')
        for group, pin, cell, net, loads in entries[:LISTED_DRIVERS]:
            print(f'  {group:<12} {pin:<40} {cell:<20} net {net} loads {loads}')
        if len(entries) > LISTED_DRIVERS:
            print(f'  and {len(entries) - LISTED_DRIVERS} more, in the report')
        listed = entries

    # Macro paths in the judged mode and corner
    print()
    name = f'{args.macro_mode}_{args.macro_corner}'
    result = results.get(name)
    if result is None:
        failures.append(f'macro paths: {name} is not among the sessions')
    elif isinstance(result, str):
        failures.append(f'macro paths: not measured, {name} failed')
    else:
        macros = result['macros']
        print(f'Macro setup paths in {args.macro_mode} at the {args.macro_corner} corner, '
              f'at least {args.macro_slack:.0f} ps each way')
        print(f'{"macro":<28} {"view":<18} {"in":>7} {"out":>7}  worst path in / worst path out')
        for instance, macro in sorted(macros.items()):
            figures = ['none' if macro[side] is None else f'{macro[side][0]:.1f}' for side in ('in', 'out')]
            ends = ' / '.join('-' if macro[side] is None else f'{macro[side][1]} -> {macro[side][2]}'
                              for side in ('in', 'out'))
            print(f'{instance:<28} {macro["view"]:<18} {figures[0]:>7} {figures[1]:>7}  {ends}')
            for side, word in (('in', 'into'), ('out', 'out of')):
                if macro[side] is None:
                    failures.append(f'{name}: no timed path {word} {instance}')
                elif macro[side][0] < args.macro_slack:
                    failures.append(f'{name}: setup slack {word} {instance} {macro[side][0]:.1f} ps, under '
                                    f'{args.macro_slack:.0f} ps, {macro[side][1]} -> {macro[side][2]}')
        for view in sorted({macro['view'] for macro in macros.values()}):
            group = [macro for macro in macros.values() if macro['view'] == view]
            worst = {}
            for side in ('in', 'out'):
                value = min((macro[side][0] for macro in group if macro[side]), default=None)
                worst[side] = 'none' if value is None else f'{value:+.1f} ps'
            print(f'{view}: {len(group)} macros, worst in {worst["in"]}, worst out {worst["out"]}')
        if len(macros) != args.macro_count:
            failures.append(f'{name}: {len(macros)} macros found, the design holds {args.macro_count}')

    # The banks' port budgets in each placement, worst margin of each kind
    print()
    print(f'{"mode":<7} {"corner":<7} {"bank":<8} {"clock":>7} ' +
          ' '.join(f'{kind:>13}' for kind in BUDGET_KINDS) + f' {"untimed":>8}  worst pin')
    for mode, corner in runs:
        name = f'{mode}_{corner}'
        result = results[name]
        if isinstance(result, str):
            continue
        for instance, budget in result['budgets'].items():
            worst = min(BUDGET_KINDS, key=lambda kind: budget[kind][0])
            print(f'{mode:<7} {corner:<7} {instance:<8} {budget["mean"]:>7.1f} ' +
                  ' '.join(f'{budget[kind][0]:>13.1f}' for kind in BUDGET_KINDS) +
                  f' {budget["untimed"]:>8}  {budget[worst][1]}')
            for kind in BUDGET_KINDS:
                if budget[kind][0] < 0:
                    failures.append(f'{name}: {instance} {kind} budget missed by '
                                    f'{-budget[kind][0]:.1f} ps at {budget[kind][1]}')
    print('Budget margins in ps: what is left of each bank budget on the flat design.')

    for failure in failures:
        progress(f'FAIL {failure}')
    if failures:
        print('FLAT TIMING FAIL')
        sys.exit(1)
    print('FLAT TIMING PASS')


if __name__ == '__main__':
    main()
