# Streams the final DEF to GDS with KLayout: the cells and SRAMs take their layouts from the
# kit's GDS files, and wires, vias, pins and labels follow the platform's layer map.
import os
import sys

import klayout.db as db

env = os.environ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.map_file = env["STREAM_MAP"]
lefdef.lef_files = env["STREAM_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = env["STREAM_CELL_GDS"].split()

layout = db.Layout()
layout.read(env["STREAM_DEF"], options)
top = layout.top_cell()

# Every placed master must have come with a layout.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    print("stream: cells without a layout:", " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(env["STREAM_GDS"])
print(f"stream: {top.name} written with {len(list(top.each_child_cell()))} cells to {env['STREAM_GDS']}")
