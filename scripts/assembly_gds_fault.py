#!/usr/bin/env python3
"""Writes a faulty copy of the assembly GDS for the GDS check's fault run: the mirrored reference
of the block cell turned back to R0 in the same outline (unmirrored), or one shape removed from
the block cell (edited). Usage: assembly_gds_fault.py ASSEMBLY_GDS BLOCK_CELL unmirrored|edited OUT"""
import sys

import klayout.db as db

gds_path, cell_name, mode, out_path = sys.argv[1:5]
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
block = layout.cell(cell_name)
if block is None or mode not in ("unmirrored", "edited"):
    sys.exit(f"assembly gds fault: no cell {cell_name} in {gds_path}, or unknown mode {mode}")

if mode == "unmirrored":
    mirrored = [inst for inst in top.each_inst() if inst.cell.name == cell_name and inst.trans.is_mirror()]
    if not mirrored:
        sys.exit(f"assembly gds fault: no mirrored reference of {cell_name}")
    inst = mirrored[0]
    outline = inst.bbox()
    inst.trans = db.Trans(0, False, outline.left, outline.bottom)
    print(f"assembly gds fault: the reference at {outline} placed R0")
else:
    for layer in layout.layer_indexes():
        shapes = block.shapes(layer)
        if shapes.size():
            shape = next(iter(shapes.each()))
            print(f"assembly gds fault: removed {shape} on {layout.get_info(layer)} from {cell_name}")
            shapes.erase(shape)
            break
    else:
        sys.exit(f"assembly gds fault: {cell_name} holds no shape of its own")

layout.write(out_path)
