# GDS merge
# Run as: klayout -zz -r scripts/gds_merge.py -rd def_file=FINAL.def -rd gds_file=FINAL.gds -rd flow_home=FLOW_HOME

import os
import sys

import pya

platform = os.path.join(flow_home, 'platforms', 'asap7')

# Load the kit's layer map and reader settings
technology = pya.Technology()
technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name the views by absolute path
# The settings' own paths count from the DEF's folder, which would lose the vias of a DEF read from elsewhere.
lef_dir = os.path.join(platform, 'lef')
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    'asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
    'fakeram_256x64.lef')]
gds_dir = os.path.join(platform, 'gds')
lefdef.macro_layout_files = [os.path.join(gds_dir, name) for name in (
    'asap7sc7p5t_28_L_220121a.gds', 'asap7sc7p5t_28_SL_220121a.gds')]
lefdef.macro_resolution_mode = 0
lefdef.read_lef_with_def = False

# Read the layout and its cells
print(f'gds merge: reading {def_file}', flush=True)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Report cells that have no drawing
# The SRAM is an abstract with no layout, so its cell stays empty, as the kit allows.
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
unexpected = [name for name in empty if not name.startswith('fakeram')]
print(f'gds merge: {len(empty)} empty cells: {" ".join(empty)}', flush=True)
if unexpected:
    print(f'gds merge: cells without a layout: {" ".join(unexpected)}', flush=True)
    sys.exit(1)

layout.write(gds_file)
print(f'gds merge: written {gds_file}', flush=True)
