# GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.abspath(def_path)
gds_file = os.path.abspath(gds_path)
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
cell_gds_files = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]

# Read the DEF with the kit's layer map
# The LEF files are given by absolute path, because the technology file
# names them relative to a folder that is not the DEF's.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Find the cells that have a drawn layout
drawn = set()
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# Replace each abstract by its drawn cell
# Cells without a drawing (the SRAM macros) keep their LEF pins.
used = {layout.cell(index).name for index in top.called_cells()}
for name in used & drawn:
    layout.cell(name).clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds_files:
    layout.read(path, merge)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that only the SRAM macros lack a drawing
# The kit has no drawn SRAM, so the macro stays an empty cell that sign-off
# takes as a black box. Any other empty cell is an error.
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
print(f"empty cells: {', '.join(empty) or 'none'}")
if set(empty) - {"fakeram_256x64"}:
    sys.exit(1)

# Write without a timestamp
# The library header would otherwise carry the time of writing, and a rebuild
# from the same DEF could not be compared with the earlier GDS byte for byte.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"wrote {gds_file}")
