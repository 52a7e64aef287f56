#!/usr/bin/env python3
"""Flat timing of the top with its banks, every mode and corner"""

import argparse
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
    """Slack, TNS, annotation and worst path ends of one session's report."""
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
    for needed in ('annotation', 'setup', 'hold', 'setup paths', 'hold paths', 'budgets', 'end'):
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

    unannotated = None
    for line in sections['annotation']:
        match = re.match(r'^Found (\d+) unannotated drivers\.$', line)
        if match:
            unannotated = int(match.group(1))
    if unannotated is None:
        raise ValueError(f'{path}: no annotation count')
    result['unannotated'] = unannotated

    for check in ('setup', 'hold'):
        lines = sections[f'{check} paths']
        ends = [line.split(':', 1)[1].split(' (')[0].strip()
                for line in lines if line.startswith(('Startpoint:', 'Endpoint:'))]
        if len(ends) < 2:
            raise ValueError(f'{path}: no worst {check} path')
        result[check]['path'] = f'{ends[0]} -> {ends[1]}'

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
    except ValueError as error:
        return name, str(error)
    progress(f'{name}: done in {seconds:.0f} s')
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
          f'{"hold TNS":>9} {"unannotated":>11}  worst setup path')
    for mode, corner in runs:
        name = f'{mode}_{corner}'
        result = results[name]
        if isinstance(result, str):
            print(f'{mode:<7} {corner:<7} {"failed: " + result}')
            failures.append(f'{name}: {result}')
            continue
        setup, hold = result['setup'], result['hold']
        print(f'{mode:<7} {corner:<7} {setup["wns"]:>10.1f} {setup["tns"]:>10.1f} {hold["wns"]:>9.1f} '
              f'{hold["tns"]:>9.1f} {result["unannotated"]:>11}  {setup["path"]}')
        for check in ('setup', 'hold'):
            if result[check]['wns'] < 0:
                failures.append(f'{name}: {check} slack {result[check]["wns"]:.1f} ps, {result[check]["path"]}')
    print('Slack in ps. Reports in', args.out)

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
