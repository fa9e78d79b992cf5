# Puts a hardened block's own GDS in place of its abstract in a layout's GDS
# Run as: klayout -zz -r merge_gds.py -rd layout_gds=... -rd block_gds=... -rd block=... -rd merged_gds=...

import pya

layout = pya.Layout()
layout.read(layout_gds)
top = layout.top_cell()
abstract = layout.cell(block)
if abstract is None:
    raise SystemExit(f"merge: no cell {block} in {layout_gds}")
abstract.name = f"{block}_abstract"

# Cells that both files hold must be the same cells, since the block's copies are dropped
block_layout = pya.Layout()
block_layout.read(block_gds)
for cell in block_layout.each_cell():
    ours = layout.cell(cell.name)
    if ours is None or cell.name == block:
        continue
    if ours.bbox() != cell.bbox() or ours.hierarchy_levels() != cell.hierarchy_levels():
        raise SystemExit(f"merge: cell {cell.name} differs between {layout_gds} and {block_gds}")

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(block_gds, options)
placed = layout.cell(block)

count = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = placed.cell_index()
        count += 1
layout.delete_cell(abstract.cell_index())
print(f"merge: {count} instances of {block} from {block_gds}, {layout.cells()} cells")
# No time stamps, so that a rebuild gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(merged_gds, save_options)
