# GDS stream of the top level with the bank merged in

import glob
import os
import sys

import pya

platform = os.environ['PLATFORM_DIR']
def_file = os.environ['DEF_FILE']
gds_file = os.environ['GDS_FILE']
top_name = os.environ['DESIGN_TOP']
bank_gds = os.environ['BANK_GDS']
bank_lef = os.environ['BANK_LEF']
bank_name = 'rlcrx_bank'


def progress(message):
    print(f'gds: {message}', flush=True)


def fail(message):
    print(f'gds: ERROR {message}', flush=True)
    sys.exit(1)


# Take the layer map and reader options of the platform's technology
technology = pya.Technology()
technology.load(f'{platform}/KLayout/asap7.lyt')
options = technology.load_layout_options
config = options.lefdef_config

# Name the abstracts by full path
# The technology's LEF paths count from the DEF's folder, and a stream from
# another folder would lose its vias with warnings only.
lefs = [f'{platform}/lef/asap7_tech_1x_201209.lef']
lefs += sorted(glob.glob(f'{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef'))
lefs += [f'{platform}/lef/fakeregfile_32x46.lef', bank_lef]
cell_layouts = sorted(glob.glob(f'{platform}/gds/asap7sc7p5t_28_*_220121a.gds'))
for path in lefs + cell_layouts + [def_file, bank_gds]:
    if not os.path.isfile(path):
        fail(f'missing {path}')
config.lef_files = lefs
config.read_lef_with_def = False

# Take each cell's layout from the kit, kept as an instance
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

progress(f'reading {def_file}')
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f'no cell {top_name} in {def_file}')

# Set the bank's abstract aside under another name
abstract = layout.cell(bank_name)
if abstract is None:
    fail(f'no cell {bank_name} in {def_file}')
abstract.name = f'{bank_name}_abstract'

# Read the bank's own stream
# Cells that the layout already holds, the kit's cells among them, are kept
# as they are, so that the bank's cells point at the same kit layouts.
progress(f'reading {bank_gds}')
bank_options = pya.LoadLayoutOptions()
bank_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
bank_layout = pya.Layout()
bank_layout.read(bank_gds)
if abs(bank_layout.dbu - layout.dbu) > 1e-12:
    fail(f'the bank stream has a database unit of {bank_layout.dbu}, the top {layout.dbu}')
layout.read(bank_gds, bank_options)
bank = layout.cell(bank_name)
if bank is None or bank.is_empty():
    fail(f'no cell {bank_name} with content in {bank_gds}')

# Point every bank instance at the bank's stream and drop the abstract
placed = 0
for instance in top.each_inst():
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = bank.cell_index()
        placed += 1
if placed != 8:
    fail(f'{placed} bank instances found, expected 8')
abstract.delete()
progress(f'{placed} bank instances take {os.path.basename(bank_gds)}')

# Check that every placed cell has its layout
# The SRAMs and register files have no layout in the kit and stay black boxes.
empty = set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith('fake'):
        empty.add(child.name)
if empty:
    fail(f'{len(empty)} cells without layout: {" ".join(sorted(empty)[:10])}')
progress(f'{len(list(top.each_child_cell()))} cells, every one with its layout but the SRAMs and register files')

# Draw the pin shapes in metal
# The DEF's pins come as pin shapes only, so wires outside the die that land
# on the drawn metal would stop short of them.
copied = 0
for metal in range(1, 10):
    pin = layout.find_layer(metal * 10 if metal > 1 else 19, 251)
    if pin is None:
        continue
    drawn = layout.layer(metal * 10 if metal > 1 else 19, 0)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
if copied == 0:
    fail('no pin shapes found')
progress(f'{copied} pin shapes drawn in metal')

# Write the stream
save = pya.SaveLayoutOptions()
save.format = 'GDS2'
save.gds2_write_timestamps = False
layout.write(gds_file, save)
progress(f'wrote {gds_file}')
