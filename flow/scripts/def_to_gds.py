# GDS of a layout from its DEF: kit cells from the kit's GDS, the rest from DEF and LEF
# Run as: klayout -zz -r def_to_gds.py -rd layout_def=... -rd layout_gds=... -rd tech=... -rd lefs=... -rd cells=...

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEF read from the kit in place, since a technology file's paths count from the DEF's folder
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Standard cells resolve to the kit's layouts; a macro without one stays an empty cell
libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_resolution_mode = 0
config.macro_layouts = libraries
options.lefdef_config = config

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print(f"gds: top cell {top.name}, {layout.cells()} cells, empty: {' '.join(sorted(empty)) or 'none'}")
# No time stamps, so that a rebuild gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(layout_gds, save_options)
