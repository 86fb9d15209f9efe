import sys

import klayout.db as db

# Arguments come as globals from klayout -rd
lef_files = lefs.split(",")
cell_files = cells.split(",")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_files
config.produce_lef_pins = True
config.produce_pins = True

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Every cell that the DEF places must have taken a layout from the cell files
empty = sorted(
    cell.name
    for cell in top.each_child_cell()
    for cell in [layout.cell(cell)]
    if cell.is_empty()
)
if empty:
    print("merge_gds: cells without a layout: " + ", ".join(empty[:20]), file=sys.stderr)
    sys.exit(1)

layout.write(gds)
print(f"merge_gds: {top.name} with {len(list(top.each_child_cell()))} cell masters written to {gds}")
