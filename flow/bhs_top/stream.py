import re
import sys

import pya

# Variables come from klayout -rd: design_name, in_def, in_files, out_file, tech_file.
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# LEF CELLS
# Cells from the LEFs are emptied and filled from the layouts below, all but
# the vias that the DEF itself makes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# LAYOUTS
# The kit's cells and SRAMs are added to the empty cells. The partition's
# layout comes last and overwrites the cells that it shares with them, which
# are the same kit cells, so that no shape is drawn twice.
files = in_files.split()
for name in files[:-1]:
    layout.read(name)
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(files[-1], options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(layout.cell(design_name))

# CHECKS
# The SRAM layouts hold empty bit-cell placeholders.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

result.write(out_file)
print(f"Wrote {out_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
