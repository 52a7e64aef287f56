"""Top-level stream with the banks' layout"""

import argparse
import shutil
import sys

import pya


def progress(message):
    print(f'gds: {message}', flush=True)


def fail(message):
    print(f'gds: ERROR {message}', flush=True)
    sys.exit(1)


def content(layout, cell):
    """Shape count by layer and instance count by child cell, of the cell alone."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


parser = argparse.ArgumentParser(description="Write the top's stream with the banks' layout in it.")
parser.add_argument('--top-gds', required=True)
parser.add_argument('--bank-gds', required=True)
parser.add_argument('--top', default='rlcrx')
parser.add_argument('--bank', default='rlcrx_bank')
parser.add_argument('--instances', type=int, default=8)
parser.add_argument('--out', required=True)
args = parser.parse_args()

# Read the bank's own stream
progress(f'reading {args.bank_gds}')
bank_layout = pya.Layout()
bank_layout.read(args.bank_gds)
bank_source = bank_layout.cell(args.bank)
if bank_source is None or bank_source.is_empty():
    fail(f'no cell {args.bank} with content in {args.bank_gds}')
reference = content(bank_layout, bank_source)
progress(f'{args.bank}: {sum(reference[0].values())} shapes, {sum(reference[1].values())} instances of '
         f'{len(reference[1])} cells')

# Read the top's stream and find its banks
progress(f'reading {args.top_gds}')
layout = pya.Layout()
layout.read(args.top_gds)
top = layout.cell(args.top)
if top is None:
    fail(f'no cell {args.top} in {args.top_gds}')
if abs(bank_layout.dbu - layout.dbu) > 1e-12:
    fail(f'the bank stream has a database unit of {bank_layout.dbu}, the top {layout.dbu}')
bank = layout.cell(args.bank)
if bank is None:
    fail(f'no cell {args.bank} in {args.top_gds}')
placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == bank.cell_index())
if placed != args.instances:
    fail(f'{placed} instances of {args.bank} in {args.top}, expected {args.instances}')

# Keep the top's stream where it already holds the bank's layout
if not bank.is_empty():
    if content(layout, bank) != reference:
        fail(f'the {args.bank} cell of {args.top_gds} differs from {args.bank_gds}')
    shutil.copyfile(args.top_gds, args.out)
    progress(f'{args.top_gds} holds the layout of its {placed} banks, the same as {args.bank_gds}: copied')
    sys.exit(0)

# Merge the bank's stream where the top only references it
# Cells that the top already holds, the kit's cells among them, are kept as
# they are, so that the bank's cells point at the same kit layouts.
progress(f'{args.top_gds} references {args.bank} without its layout: merging')
bank.name = f'{args.bank}_reference'
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(args.bank_gds, options)
merged = layout.cell(args.bank)
if merged is None or content(layout, merged) != reference:
    fail(f'the merged {args.bank} cell differs from {args.bank_gds}')
for instance in top.each_inst():
    if instance.cell_index == bank.cell_index():
        instance.cell_index = merged.cell_index()
bank.delete()

save = pya.SaveLayoutOptions()
save.format = 'GDS2'
save.gds2_write_timestamps = False
layout.write(args.out, save)
progress(f'wrote {args.out} with {placed} banks merged')
