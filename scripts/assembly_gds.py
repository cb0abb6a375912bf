#!/usr/bin/env python3
"""Holds the streamed assembly to its arrangement: each instance is a reference of the one block
cell, placed and mirrored as arranged, and that cell is the hand-off GDS cell, every cell of its
tree alike in name, outline, shapes per layer and references.
Usage: assembly_gds.py ARRANGEMENT_TCL ASSEMBLY_GDS BLOCK_GDS"""
import re
import sys

import klayout.db as db

arrangement_path, assembly_path, block_path = sys.argv[1:4]
values = {}
for line in open(arrangement_path):
    match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)(\s*;#.*)?", line.strip())
    if match:
        value = match.group(2)
        values[match.group(1)] = value.strip("{}").split() if value.startswith("{") else value

failures = []
assembly = db.Layout()
assembly.read(assembly_path)
block = db.Layout()
block.read(block_path)
cell_name = values["block_cell"]
top = assembly.top_cell()
if top.name != values["top_module"]:
    failures.append(f"top cell is {top.name}, not {values['top_module']}")
if not block.has_cell(cell_name) or not assembly.has_cell(cell_name):
    sys.exit(f"FAIL assembly gds: no cell {cell_name} in {block_path} or {assembly_path}")
if assembly.dbu != block.dbu:
    failures.append(f"database unit {assembly.dbu} against the block's {block.dbu}")

# REFERENCES
mirrored = {"N": False, "FS": True}
references = [inst for inst in top.each_inst() if inst.cell.name == cell_name]
if len(references) != len(values["instances"]):
    failures.append(f"{len(references)} references of {cell_name} in {top.name}, {len(values['instances'])} arranged")
found = {(inst.trans.is_mirror(), inst.trans.angle, inst.bbox().left, inst.bbox().bottom) for inst in references}
for name in values["instances"]:
    orient = values[f"{name}_orient"]
    x, y = (round(float(value) / assembly.dbu) for value in values[f"{name}_origin"])
    if (mirrored[orient], 0, x, y) not in found:
        failures.append(f"no reference of {cell_name} for {name} ({orient}) with its outline at ({x}, {y})")

# CELL TREE
def tree(layout, cell):
    rows = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = child.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = count
        rows[child.name] = (child.bbox().to_s(), tuple(sorted(shapes.items())), child.child_instances())
    return rows

expected = tree(block, block.cell(cell_name))
copied = tree(assembly, assembly.cell(cell_name))
for name in sorted(set(expected) | set(copied)):
    if expected.get(name) != copied.get(name):
        failures.append(f"cell {name} differs from the hand-off GDS ({'missing' if name not in copied else 'changed'})")

for message in failures[:20]:
    print(f"FAIL assembly gds: {message}")
if failures:
    print(f"FAIL assembly gds: {len(failures)} faults in {assembly_path}")
    sys.exit(1)
placements = ", ".join(f"{name} {values[name + '_orient']}" for name in values["instances"])
print(f"PASS assembly gds: {len(references)} references of {cell_name} ({placements}), "
      f"its tree of {len(expected)} cells equal to the hand-off GDS")
