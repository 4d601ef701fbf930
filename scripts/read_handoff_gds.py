import sys

import pya


def shape_count(layout, cell):
    count = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        for layer in layout.layer_indexes():
            count += layout.cell(index).shapes(layer).size()
    return count


# Variables come from klayout -rd: gds, top, and partition where the top
# holds one merged in.
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"FAIL GDS {gds}: top cells {tops}, expected {top}")
    sys.exit(1)

cell = layout.top_cell()
shapes = shape_count(layout, cell)
box = cell.dbbox()
ok = shapes > 0 and not box.empty()
print(f"{'PASS' if ok else 'FAIL'} GDS {gds}: top cell {top}, {box.width():.2f} x {box.height():.2f} um, "
      f"{len(list(cell.called_cells()))} cells below it, {shapes} shapes")

if "partition" in globals() and partition:
    merged = layout.cell(partition)
    placed = 0
    count = 0
    if merged is not None:
        placed = sum(instance.size() for instance in cell.each_inst() if instance.cell_index == merged.cell_index())
        count = shape_count(layout, merged)
    merged_ok = placed > 0 and count > 0
    print(f"{'PASS' if merged_ok else 'FAIL'} GDS {gds}: {placed} instances of {partition} merged, {count} shapes in it")
    ok = ok and merged_ok

sys.exit(0 if ok else 1)
