# GDS of a routed layout from its DEF and the kit's cell layouts
#
# Run as: klayout -zz -rd def=LAYOUT.def -rd out=LAYOUT.gds -rd top=NAME -rd lefs="..." -rd gds="..."
#         -rd map=LAYERS.map -r flow/merge_gds.py

import sys
import pya

lefs = lefs.split()
cell_layouts = gds.split()

# Read the DEF with the kit's layer map, which puts pin shapes on the pin purpose and their names
# on the label purpose, and take each cell's drawn layout in place of its LEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(locals()["def"], options)
print(f"gds: read {locals()['def']} with {len(cell_layouts)} cell libraries")

# Stop on a placed cell that has no drawn layout. The SRAM layouts hold a few empty leaf cells of their
# own, which are left as they are.
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds: no cell {top} in {locals()['def']}", file=sys.stderr)
    sys.exit(1)
empty = sorted(layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty())
if empty:
    print(f"gds: placed cells without a layout: {' '.join(empty[:20])}", file=sys.stderr)
    sys.exit(1)

# Keep only the design's top cell at the top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# Leave the dates out, so that the same database gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: wrote {out} with {len(list(top_cell.each_child_cell()))} kinds of cell")
