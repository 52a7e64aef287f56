#!/usr/bin/env python3
"""Check of the hand-off folder"""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ports import ViewError, lef_ports, liberty_ports, read_lef, verilog_ports  # noqa: E402

CORNERS = ('slow', 'fast', 'typical')
MODES = ('func', 'mbist', 'shift')

# Planned pin edges and layers of each level's abstract, and its supply layers
PIN_PLANS = {
    'rlcrx': [
        ('south', ['mac_*', 'thru_in*'], {'M5', 'M7'}),
        ('north', ['pdcp_*', 'ul_*', 'thru_out*'], {'M5', 'M7'}),
        ('west', ['s_axi_*', 'clk', 'axi_clk', 'rst_n', 'axi_rst_n', 'test_mode', 'scan_en', 'mbist_mode',
                  'scan_in*', 'scan_out*'], {'M4', 'M6'}),
    ],
    'rlcrx_bank': [
        ('east', ['*'], {'M4'}),
    ],
}
SUPPLY_LAYERS = {'rlcrx': {'M8', 'M9'}, 'rlcrx_bank': {'M5'}}
TOP_OBSTRUCTION = {'rlcrx': 'M7', 'rlcrx_bank': 'M5'}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, problems):
        if problems:
            self.failed += 1
            print(f'handoff check: FAIL {name}', flush=True)
            for problem in problems[:12]:
                print(f'  {problem}', flush=True)
            if len(problems) > 12:
                print(f'  and {len(problems) - 12} more', flush=True)
        else:
            self.passed += 1
            print(f'handoff check: pass {name}', flush=True)


def expected_files(level, bank):
    names = [f'{level}.gds', f'{level}.lef', f'{level}.v', f'{level}.spef',
             f'{level}_scan_chains.map', f'{level}_mbist_map.txt']
    names += [f'{level}_{corner}.lib' for corner in CORNERS]
    names += [f'{level}_{mode}.sdc' for mode in MODES]
    if level == bank:
        names += [f'{level}_budgets.csv'] + [f'{level}_budgets_{mode}.sdc' for mode in MODES]
    return [f'{level}/{name}' for name in names]


def compare_ports(reference_name, reference, other_name, other):
    problems = []
    for bit in sorted(set(reference) - set(other)):
        problems.append(f'{bit} ({reference[bit]}) is in the {reference_name} but not in the {other_name}')
    for bit in sorted(set(other) - set(reference)):
        problems.append(f'{bit} ({other[bit]}) is in the {other_name} but not in the {reference_name}')
    for bit in sorted(set(reference) & set(other)):
        if reference[bit] != other[bit]:
            problems.append(f'{bit} is {reference[bit]} in the {reference_name} and {other[bit]} in the {other_name}')
    return problems


def edge_of(shape, width, height, tolerance=0.001):
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 <= tolerance:
        edges.append('west')
    if x1 >= width - tolerance:
        edges.append('east')
    if y0 <= tolerance:
        edges.append('south')
    if y1 >= height - tolerance:
        edges.append('north')
    return edges


def layer_number(layer):
    match = re.fullmatch(r'M(\d+)', layer)
    return int(match.group(1)) if match else None


def check_abstract(level, view):
    """Pins on their planned edges and layers, supply layers, obstruction layers."""
    width, height = view['size']
    problems = []
    for name, pin in sorted(view['pins'].items()):
        if not pin['shapes']:
            problems.append(f'pin {name} has no shape')
            continue
        if pin['use'] in ('POWER', 'GROUND'):
            layers = {shape[0] for shape in pin['shapes']}
            if layers != SUPPLY_LAYERS[level]:
                problems.append(f'supply pin {name} is on {" ".join(sorted(layers))}, '
                                f'planned on {" ".join(sorted(SUPPLY_LAYERS[level]))}')
            continue
        base = re.sub(r'\[\d+\]$', '', name)
        plans = [plan for plan in PIN_PLANS[level] if any(fnmatch.fnmatch(base, pattern) for pattern in plan[1])]
        if not plans:
            problems.append(f'pin {name} is in no planned group')
            continue
        edge, _, layers = plans[0]
        if not any(edge in edge_of(shape, width, height) and shape[0] in layers for shape in pin['shapes']):
            found = ', '.join(f'{shape[0]} {"/".join(edge_of(shape, width, height)) or "inside"}'
                              for shape in pin['shapes'])
            problems.append(f'pin {name} is planned on the {edge} edge on {" or ".join(sorted(layers))}, '
                            f'found {found}')
    metals = sorted(number for number in map(layer_number, view['obstructions']) if number)
    highest = layer_number(TOP_OBSTRUCTION[level])
    if metals != list(range(1, highest + 1)):
        problems.append(f'obstructions on M{" M".join(map(str, metals))}, planned on M1 to M{highest}')
    return problems


def main():
    parser = argparse.ArgumentParser(description='Check the hand-off folder.')
    parser.add_argument('--folder', type=Path, required=True)
    parser.add_argument('--levels', nargs='+', default=['rlcrx_bank', 'rlcrx'])
    parser.add_argument('--bank', default='rlcrx_bank')
    args = parser.parse_args()
    check = Check()
    folder = args.folder

    # Every view present and not empty
    names = [name for level in args.levels for name in expected_files(level, args.bank)]
    names += [f'logs/views_{level}_{corner}.sdc' for level in args.levels for corner in CORNERS]
    names.append('manifest.json')
    check.result(f'{len(names)} files present and not empty',
                 [f'{name} is missing' if not (folder / name).is_file() else f'{name} is empty'
                  for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0])

    for level in args.levels:
        base = folder / level

        # Port lists of the abstract, each timing view and the netlist
        problems = []
        try:
            abstract = read_lef(base / f'{level}.lef', level)
            lef_signals, lef_supplies = lef_ports(abstract)
            netlist = verilog_ports(base / f'{level}.v', level)
            problems += compare_ports('LEF', lef_signals, 'netlist', netlist)
            for corner in CORNERS:
                signals, supplies = liberty_ports(base / f'{level}_{corner}.lib', level)
                problems += compare_ports('LEF', lef_signals, f'{corner} Liberty', signals)
                if supplies != lef_supplies:
                    problems.append(f'supply pins {" ".join(sorted(lef_supplies))} in the LEF, '
                                    f'{" ".join(sorted(supplies))} in the {corner} Liberty')
            if lef_supplies != {'VDD', 'VSS'}:
                problems.append(f'supply pins {" ".join(sorted(lef_supplies)) or "none"} in the LEF')
            name = (f'{level} ports alike in LEF, Liberty at {", ".join(CORNERS)} and netlist '
                    f'({len(lef_signals)} signal bits and {len(lef_supplies)} supplies in the LEF)')
        except (OSError, ViewError) as error:
            problems.append(str(error))
            abstract = None
            name = f'{level} ports of LEF, Liberty and netlist'
        check.result(name, problems)

        # Abstract: planned pin edges and layers, supplies, obstructions
        if abstract is not None:
            check.result(f'{level} abstract: pins on planned edges and layers, supply on '
                         f'{" and ".join(sorted(SUPPLY_LAYERS[level]))}, obstructions to {TOP_OBSTRUCTION[level]}',
                         check_abstract(level, abstract))

        # Parasitics and stream of this level
        problems = []
        try:
            with open(base / f'{level}.spef') as spef:
                head = ''.join(spef.readline() for _ in range(5))
            if f'*DESIGN "{level}"' not in head:
                problems.append(f'{level}.spef names no design {level}')
            with open(base / f'{level}.gds', 'rb') as gds:
                if gds.read(4) != b'\x00\x06\x00\x02':
                    problems.append(f'{level}.gds does not begin with a GDSII header')
        except OSError as error:
            problems.append(str(error))
        check.result(f'{level} parasitics and stream name their design', problems)

    # Timing views written from constraints without driving cells
    problems = []
    for level in args.levels:
        for corner in CORNERS:
            path = folder / 'logs' / f'views_{level}_{corner}.sdc'
            if path.is_file() and re.search(r'^\s*set_driving_cell\s', path.read_text(), flags=re.M):
                problems.append(f'{path.name} sets a driving cell')
    check.result('view constraints without driving cells', problems)

    # Manifest against the folder
    problems = []
    try:
        manifest = json.loads((folder / 'manifest.json').read_text())
        listed = {entry['file']: entry for entry in manifest['files']}
        present = {str(path.relative_to(folder)) for path in folder.rglob('*')
                   if path.is_file() and path.name != 'manifest.json'}
        problems += [f'{name} is not in the manifest' for name in sorted(present - set(listed))]
        problems += [f'{name} is in the manifest but missing' for name in sorted(set(listed) - present)]
        for name in sorted(present & set(listed)):
            path = folder / name
            if path.stat().st_size != listed[name]['bytes']:
                problems.append(f'{name} has {path.stat().st_size} bytes, the manifest {listed[name]["bytes"]}')
                continue
            digest = hashlib.sha256()
            with open(path, 'rb') as source:
                for block in iter(lambda: source.read(1 << 22), b''):
                    digest.update(block)
            if digest.hexdigest() != listed[name]['sha256']:
                problems.append(f'{name} differs from its sha256 in the manifest')
        for level, run in manifest.get('signoff', {}).items():
            if run.get('verdict') != 'PASS':
                problems.append(f'{level} sign-off verdict {run.get("verdict")}')
        if set(manifest.get('signoff', {})) != set(args.levels):
            problems.append(f'sign-off runs of {" ".join(sorted(manifest.get("signoff", {})))} in the manifest')
    except (OSError, ValueError, KeyError) as error:
        problems.append(f'manifest.json: {error}')
    check.result('manifest lists every file with its size and sha256', problems)

    print(f'handoff check: {check.passed} passed, {check.failed} failed', flush=True)
    sys.exit(1 if check.failed else 0)


if __name__ == '__main__':
    main()
