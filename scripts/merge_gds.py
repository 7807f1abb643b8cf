# GDS merge of a routed DEF

import sys

import pya

# Read the DEF, taking each cell's drawn layout from the kit's GDS files
design = pya.Layout()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lefs.split(",")
config.macro_layout_files = gds.split(",")
config.produce_fills = True
design.read(def_file, options)

# Check that every placed cell has a drawn layout
top_cell = design.cell(top)
if top_cell is None:
    print(f"merge_gds: no top cell {top}")
    sys.exit(1)
empty = []
for index in top_cell.each_child_cell():
    cell = design.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    print(f"merge_gds: {len(empty)} cells without layout, such as {sorted(empty)[:5]}")
    sys.exit(1)

# Write the merged layout
design.write(out)
print(f"merge_gds: wrote {out} with {len(list(top_cell.each_child_cell()))} cells under {top}")
