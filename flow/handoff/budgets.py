#!/usr/bin/env python3
"""Bank port budgets and their margins in the top"""

import argparse
import csv
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ports import ViewError, bus_ports, verilog_ports  # noqa: E402

KINDS = {'input': ('input_setup', 'input_hold'), 'output': ('output_setup', 'output_hold')}
MODE_TITLES = {'func': 'functional mode', 'mbist': 'MBIST mode', 'shift': 'scan shift mode'}
NUMBER = r'-?\d+(?:\.\d+)?'


def progress(message):
    print(f'budgets: {message}', flush=True)


class BudgetError(Exception):
    pass


# Port delays of the bank's constraints

def split_words(text):
    """Split a Tcl command into words, keeping bracketed and braced words whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(text) and (depth or not text[index].isspace()):
            if text[index] in '[{':
                depth += 1
            elif text[index] in ']}':
                depth -= 1
            index += 1
        words.append(text[start:index])
    return words


def evaluate(word, ports, variables):
    """The set of port names that a word of the constraints stands for."""
    if word.startswith('$'):
        value = variables.get(word[1:])
        if not isinstance(value, set):
            raise BudgetError(f'{word} is no port list')
        return value
    if not (word.startswith('[') and word.endswith(']')):
        raise BudgetError(f'cannot read "{word}" as ports')
    command = split_words(word[1:-1])
    if command == ['all_inputs']:
        return {name for name, (direction, _) in ports.items() if direction == 'input'}
    if command == ['all_outputs']:
        return {name for name, (direction, _) in ports.items() if direction == 'output'}
    if command[0] == 'get_ports' and len(command) == 2:
        patterns = command[1].strip('{}').split()
        found = set()
        for pattern in patterns:
            matched = fnmatch.filter(ports, pattern)
            if not matched:
                raise BudgetError(f'get_ports {pattern} matches no port')
            found.update(matched)
        return found
    if command[0] == 'delete_from_list' and len(command) == 3:
        return evaluate(command[1], ports, variables) - evaluate(command[2], ports, variables)
    raise BudgetError(f'cannot read "{word}" as ports')


def sdc_budgets(path, ports):
    """{port: {'max': ps, 'min': ps}} and the reference of the delays."""
    text = Path(path).read_text().replace('\\\n', ' ')
    variables = {}
    budgets = {}
    reference = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = split_words(line)
        try:
            if words[0] == 'set' and len(words) == 3:
                try:
                    variables[words[1]] = evaluate(words[2], ports, variables)
                except BudgetError:
                    variables[words[1]] = words[2]
            elif words[0] in ('set_input_delay', 'set_output_delay'):
                if len(words) != 5 or not words[1].startswith('{*}$') or words[2] not in ('-max', '-min'):
                    raise BudgetError('expected "{*}$reference -max|-min delay ports"')
                delay_reference = variables.get(words[1][4:])
                if reference not in (None, delay_reference):
                    raise BudgetError('the delays count from different references')
                reference = delay_reference
                direction = 'input' if words[0] == 'set_input_delay' else 'output'
                for port in evaluate(words[4], ports, variables):
                    if ports[port][0] != direction:
                        raise BudgetError(f'{port} is an {ports[port][0]}')
                    budgets.setdefault(port, {})[words[2][1:]] = float(words[3])
        except (BudgetError, ValueError) as error:
            raise BudgetError(f'{path}:{number}: {error}')
    if reference is None:
        raise BudgetError(f'{path}: no port delay')
    return budgets, reference


# Margins measured by the flat timing check

def flat_margins(path, instances):
    """{instance: {kind: (margin, pin)}} and {instance: untimed pins} of one report."""
    lines = Path(path).read_text().splitlines()
    if '== budgets' not in lines:
        raise BudgetError(f'{path}: no budgets section')
    start = lines.index('== budgets')
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith('== ')), None)
    if end is None:
        raise BudgetError(f'{path}: the budgets section has no end')
    margins = {}
    untimed = {}
    for line in lines[start + 1:end]:
        line = line.strip()
        if not line or re.match(r'^\[(WARNING|INFO) [A-Z]+-\d+\]', line):
            continue
        match = re.fullmatch(rf'budget (\S+) (\w+) pins \d+ margin ({NUMBER}) at (\S+)', line)
        if match:
            instance, kind, margin, pin = match.groups()
            margins.setdefault(instance, {})[kind] = (float(margin), pin)
            continue
        match = re.fullmatch(r'untimed_pin (\S+) (\S+)', line)
        if match:
            untimed.setdefault(match.group(1), set()).add(match.group(2))
            continue
        if re.fullmatch(rf'(bank \S+ registers \d+ mean_clock_arrival {NUMBER}|untimed \S+ \d+)', line):
            continue
        raise BudgetError(f'{path}: cannot read "{line}"')
    for instance in instances:
        kinds = margins.get(instance, {})
        missing = [kind for pair in KINDS.values() for kind in pair if kind not in kinds]
        if missing:
            raise BudgetError(f'{path}: no {", ".join(missing)} margin for {instance}')
    return margins, untimed


def port_margins(path, instances):
    """{instance: {(pin, kind): margin}} from the flat timing check's pin table."""
    if not Path(path).is_file():
        raise BudgetError(f'no pin table {path}')
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'port', 'kind', 'margin_ps']:
        raise BudgetError(f'{path}: no header')
    margins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 4 or not re.fullmatch(NUMBER, fields[3]):
            raise BudgetError(f'{path}:{number}: cannot read "{line}"')
        instance, pin, kind, margin = fields
        margins.setdefault(instance, {})[(pin, kind)] = float(margin)
    for instance in instances:
        if instance not in margins:
            raise BudgetError(f'{path}: no pin of {instance}')
    return margins


def bit_ranges(bits):
    """Bit indexes as ranges, highest first: [2:0] or [7]."""
    indexes = sorted((int(re.search(r'\[(\d+)\]$', bit).group(1)) for bit in bits), reverse=True)
    ranges = []
    for index in indexes:
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ' '.join(f'[{high}:{low}]' if high != low else f'[{high}]' for high, low in ranges)


# Bank SDC of the budgets

def port_list(names):
    """A get_ports call, one line if short, else eight names a line."""
    if len(names) <= 4:
        return f'[get_ports {{{" ".join(names)}}}]'
    lines = [' '.join(names[index:index + 8]) for index in range(0, len(names), 8)]
    return '[get_ports {\n  ' + '\n  '.join(lines) + '\n}]'


def write_sdc(path, bank, mode, budgets, ports, arrivals, clock):
    arrival_text = ', '.join(f'{value} ps at the {corner}' for corner, value in arrivals.items())
    note = textwrap.wrap(
        f"Units are ps. Each delay counts from the mean clock arrival at the bank's registers, which its "
        f'views put after the {clock} pin by {arrival_text} corner. Set budget_reference to the options '
        f'that give that reference in your timer. Without it, the delays count from the {clock} edge at the pin.',
        width=76)
    lines = [
        f'# Port budgets of {bank}, {MODE_TITLES.get(mode, mode)}',
        '',
        *[f'# {line}' for line in note],
        'if {![info exists budget_reference]} {',
        f'  set budget_reference [list -clock {clock}]',
        '}',
    ]
    for direction, command, title in (('input', 'set_input_delay', 'Inputs'),
                                      ('output', 'set_output_delay', 'Outputs')):
        groups = {}
        for port in sorted(budgets):
            if ports[port][0] != direction:
                continue
            for bound in ('max', 'min'):
                groups.setdefault((bound, budgets[port][bound]), []).append(port)
        lines += ['', f'# {title}']
        for (bound, delay), names in sorted(groups.items(), key=lambda item: (item[0][0] != 'max', -item[0][1])):
            lines.append(f'{command} {{*}}$budget_reference -{bound} {delay:g} {port_list(names)}')
    Path(path).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description="Tabulate the bank's port budgets and their margins in the top.")
    parser.add_argument('--bank', default='rlcrx_bank')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--netlist', type=Path, required=True, help="the bank's final netlist")
    parser.add_argument('--sdc', required=True, help="the bank's constraints, path with {mode}")
    parser.add_argument('--modes', nargs='+', default=['func', 'mbist', 'shift'])
    parser.add_argument('--flat', required=True, help='flat timing report, path with {mode} and {corner}')
    parser.add_argument('--flat-corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--instances', nargs='+', default=[f'u_bank{index}' for index in range(8)])
    parser.add_argument('--clock-file', required=True, help="the bank view's clock file, path with {corner}")
    parser.add_argument('--view-corners', nargs='+', default=['slow', 'typical', 'fast'])
    parser.add_argument('--newer-than', type=Path, nargs='*', default=[],
                        help='files that every flat timing report must be newer than')
    parser.add_argument('--csv', type=Path, required=True)
    parser.add_argument('--out-sdc', required=True, help='budget SDC, path with {mode}')
    args = parser.parse_args()

    try:
        ports = bus_ports(verilog_ports(args.netlist, args.bank))
    except ViewError as error:
        progress(f'FAIL {error}')
        sys.exit(1)
    progress(f'{len(ports)} ports of {args.bank} in {args.netlist}')

    # Mean clock arrival of the bank's views
    arrivals = {}
    for corner in args.view_corners:
        path = Path(args.clock_file.format(corner=corner))
        match = re.search(rf'mean_clock_arrival ({NUMBER})', path.read_text()) if path.is_file() else None
        if not match:
            progress(f'FAIL no mean clock arrival in {path}')
            sys.exit(1)
        arrivals[corner] = match.group(1)

    rows = []
    failures = []
    for mode in args.modes:
        # Budgets the bank was signed off with
        try:
            budgets, reference = sdc_budgets(args.sdc.format(mode=mode), ports)
        except (OSError, BudgetError) as error:
            failures.append(str(error))
            continue
        budgets.pop(args.clock, None)
        for port, (direction, _) in ports.items():
            if port == args.clock:
                continue
            missing = [bound for bound in ('max', 'min') if bound not in budgets.get(port, {})]
            if missing:
                failures.append(f'{mode}: {port} has no {" or ".join(missing)} budget')
        progress(f'{mode}: budgets of {len(budgets)} ports, counted from {reference}')

        # Worst margins over every placement and corner
        measured = {}
        bound = {}
        untimed = {}
        sessions = 0
        for corner in args.flat_corners:
            path = Path(args.flat.format(mode=mode, corner=corner))
            if not path.is_file():
                failures.append(f'no flat timing report {path}')
                continue
            stale = [str(source) for source in args.newer_than if source.stat().st_mtime > path.stat().st_mtime]
            if stale:
                failures.append(f'{path} is older than {", ".join(stale)}')
                continue
            try:
                margins, untimed_pins = flat_margins(path, args.instances)
            except BudgetError as error:
                failures.append(str(error))
                continue
            try:
                pin_margins = port_margins(path.with_suffix('.ports.tsv'), args.instances)
            except BudgetError as error:
                failures.append(str(error))
                continue
            for instance in args.instances:
                sessions += 1
                for kind, (margin, pin) in margins[instance].items():
                    where = f'{pin} {corner}'
                    if kind not in bound or margin < bound[kind][0]:
                        bound[kind] = (margin, where)
                    listed = min(value for (name, listed_kind), value in pin_margins[instance].items() if listed_kind == kind)
                    if abs(listed - margin) > 0.05:
                        failures.append(f'{path}: {instance} {kind} worst {margin:.1f} ps, its pin table {listed:.1f} ps')
                for (pin, kind), margin in pin_margins[instance].items():
                    key = (re.sub(r'\[\d+\]$', '', pin), kind)
                    if key not in measured or margin < measured[key][0]:
                        measured[key] = (margin, f'{instance}/{pin} {corner}')
                for pin in untimed_pins.get(instance, ()):
                    counts = untimed.setdefault(re.sub(r'\[\d+\]$', '', pin), {})
                    counts[pin] = counts.get(pin, 0) + 1
            progress(f'{mode}: margins of {len(args.instances)} placements at the {corner} corner from {path}')
        if failures:
            continue

        for port in sorted(budgets):
            direction, width = ports[port]
            setup_kind, hold_kind = KINDS[direction]
            row = {
                'mode': mode,
                'port': port,
                'width': width,
                'direction': direction,
                'max_budget_ps': f'{budgets[port]["max"]:g}',
                'min_budget_ps': f'{budgets[port]["min"]:g}',
                'reference': f'mean {args.clock} arrival at the bank registers',
            }
            pins = untimed.get(port, {})
            for label, kind in (('setup', setup_kind), ('hold', hold_kind)):
                value = measured.get((port, kind))
                row[f'{label}_margin_ps'] = f'{value[0]:.1f}' if value else ''
                row[f'{label}_margin_where'] = value[1] if value else ''
            if pins:
                scope = 'every placement and corner' if all(count == sessions for count in pins.values()) \
                    else 'some placements or corners'
                row['untimed'] = f'{bit_ranges(pins) if width > 1 else port} in {scope}'
            else:
                row['untimed'] = ''
            rows.append(row)

        # Bank SDC of this mode's budgets
        path = args.out_sdc.format(mode=mode)
        write_sdc(path, args.bank, mode, budgets, ports, arrivals, args.clock)
        progress(f'{mode}: wrote {path}')
        worst = ', '.join(f'{kind} {bound[kind][0]:.1f} ps at {bound[kind][1]}' for pair in KINDS.values() for kind in pair)
        progress(f'{mode}: worst margins {worst}')

    if failures:
        for failure in failures:
            progress(f'FAIL {failure}')
        sys.exit(1)

    # Table of every port and mode
    with open(args.csv, 'w', newline='') as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    progress(f'wrote {args.csv}, {len(rows)} rows')


if __name__ == '__main__':
    main()
