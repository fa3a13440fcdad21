# GDS of the routed top with its partitions
#
# Run as: klayout -zz -rd def=LAYOUT.def -rd out=LAYOUT.gds -rd top=NAME -rd lefs="..." -rd gds="..."
#         -rd map=LAYERS.map -r flow/top_gds.py

import os
import sys
import pya

lefs = lefs.split()
sources = gds.split()

# Gather the drawn cells into one library. The partition's GDS holds its own copies of the kit's cells,
# and a kit cell already read keeps its first layout. The SRAM views share leaf cell names whose layouts
# differ between macros (the 1P 256x32 banks and the 1P 256x64 log), so an SRAM view that comes after the
# partition renames its clashing leaf cells and keeps its own layout.
library = pya.Layout()
library.dbu = 0.001
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
rename = pya.LoadLayoutOptions()
rename.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for source in sources:
    sram = os.path.basename(source).startswith("RM_IHPSG13_")
    library.read(source, rename if sram else skip)
print(f"gds: {library.cells()} drawn cells from {len(sources)} files")

# Read the DEF with the kit's layer map and take every cell from the library. With the reader's default
# resolution the partition kept its empty LEF view, while the kit's cells and the log took their layouts.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layouts = [library]
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(locals()["def"], options)
print(f"gds: read {locals()['def']}")

# Stop on a placed cell without a layout or on a cell that came twice. Vias are the exception: both levels
# draw them from the same rules under the same names, and the top's own are renamed beside the partition's.
# So are the SRAMs' leaf cells, each renamed copy of which is the layout of its own macro.
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds: no cell {top} in {locals()['def']}", file=sys.stderr)
    sys.exit(1)
empty = sorted(layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty())
if empty:
    print(f"gds: placed cells without a layout: {' '.join(empty[:20])}", file=sys.stderr)
    sys.exit(1)
inside_srams = set()
for cell in layout.each_cell():
    if cell.name.startswith("RM_IHPSG13_"):
        inside_srams.update(layout.cell(index).name for index in cell.called_cells())
copies = sorted(cell.name for cell in layout.each_cell()
                if "$" in cell.name and not cell.name.startswith("VIA_") and cell.name not in inside_srams)
if copies:
    print(f"gds: cells read twice: {' '.join(copies[:20])}", file=sys.stderr)
    sys.exit(1)

# Keep only the design's top cell at the top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"gds: wrote {out} with {len(list(top_cell.each_child_cell()))} kinds of cell under {top}")
