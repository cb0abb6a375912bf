#!/usr/bin/env python3
"""Draws the routed assembly from its GDS: the outline and TopMetal1 straps of each instance,
the chip's TopMetal2 grid and TopVia2 arrays, and the chip's Metal2 and Metal3 wires and pins.
Usage: assembly_picture.py ASSEMBLY_GDS BLOCK_CELL LAYER_PROPERTIES PNG WIDTH"""
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, cell_name, properties_path, png_path, width = sys.argv[1:6]
chip_layers = [(8, 0), (10, 0), (10, 2), (30, 0), (30, 2), (133, 0), (134, 0)]
block_layers = [(126, 0)]
outline_layer = (189, 4)

source = db.Layout()
source.read(gds_path)
top = source.top_cell()
block = source.cell(cell_name)

# PICTURE LAYOUT
# The block's own wiring would hide the chip's, so only its straps and outline are copied,
# flattened into each instance's place.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
for layer, datatype in chip_layers + block_layers:
    index = source.find_layer(layer, datatype)
    if index is None:
        continue
    target = picture.layer(layer, datatype)
    if (layer, datatype) in chip_layers:
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(cell_name)
        canvas.shapes(target).insert(db.Region(iterator))
    else:
        flat = db.Region(block.begin_shapes_rec(index))
        for inst in top.each_inst():
            if inst.cell.name == cell_name:
                canvas.shapes(target).insert(flat.transformed(inst.trans))

boundary = picture.layer(*outline_layer)
for inst in top.each_inst():
    if inst.cell.name == cell_name:
        canvas.shapes(boundary).insert(inst.bbox())

# DRAWING
view = lay.LayoutView()
view.show_layout(picture, True)
view.load_layer_props(properties_path)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
outline = canvas.dbbox().enlarged(20, 20)
width = int(width)
height = int(width * outline.height() / outline.width())
view.save_image_with_options(png_path, width, height, 0, 0, 0, outline, False)
print(f"assembly picture: {png_path} {width} x {height}")
