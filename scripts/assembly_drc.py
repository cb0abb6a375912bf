#!/usr/bin/env python3
import argparse
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal2 to Metal4 with their drawn, pin and text datatypes, and the cell boundary
KEPT_LAYERS = {(10, 0), (10, 2), (10, 25), (30, 0), (30, 2), (30, 25), (50, 0), (50, 2), (50, 25), (189, 4)}


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL assembly_drc: {path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


# BLACK BOXES
# An SRAM keeps only the metal that the block and the chip route beside and onto (Metal2 to
# Metal4, where its signal pins and supply stripes lie). Its devices, Metal1 and vias go, so the
# deck checks the spacing of other wires to that metal and not the bit cells.
def blackbox(args):
    layout, top = read_layout(args.input)
    names = args.macros.split()
    kept = [layout.layer(number, datatype) for number, datatype in KEPT_LAYERS]
    emptied = set()
    for name in names:
        macro = layout.cell(name)
        if macro is None:
            continue
        for index in [macro.cell_index()] + list(macro.called_cells()):
            emptied.add(index)
    if not emptied and not args.window:
        sys.exit(f"FAIL assembly_drc: none of {' '.join(names)} is in {args.input}")
    for index in emptied:
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            if layer not in kept:
                cell.shapes(layer).clear()
    layout.write(args.output)
    found = [name for name in names if layout.cell(name)]
    print(f"blackbox: {' '.join(found)} and their {len(emptied) - len(found)} cells keep only Metal2 to Metal4")


# FAULT
def inject(args):
    layout, top = read_layout(args.input)
    number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.layer(number, datatype)
    box = db.DBox(*args.box)
    near = db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(args.clear, args.clear).to_itype(layout.dbu)))
    if not near.is_empty():
        sys.exit(f"FAIL assembly_drc: {args.layer} already has shapes within {args.clear} um of {box}")
    top.shapes(layer).insert(box)
    if args.clip:
        # Only a window of the assembly around the wire goes to the deck, so that the fault run
        # takes seconds and not the full run's quarter hour.
        window = db.DBox(*args.clip)
        if not (window.contains(box.p1) and window.contains(box.p2)):
            sys.exit(f"FAIL assembly_drc: the window {window} does not hold {box}")
        name = top.name
        clipped = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
        top.name = name + "_whole"
        top = layout.cell(clipped)
        top.name = name
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(args.output, options)
    print(f"inject: {args.layer} box {box} ({box.width():g} x {box.height():g} um) in {top.name}"
          + (f", window {db.DBox(*args.clip)} alone" if args.clip else ""))


# VERDICT
def markers(path, rules):
    root = ElementTree.parse(path).getroot()
    for category in root.findall("./categories/category/name"):
        rules.add(category.text)
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'\"")
        counts[category] = counts.get(category, 0) + 1
    return counts


def verdict(args):
    databases = sorted(glob.glob(os.path.join(args.run_dir, "*.lyrdb")))
    lines = []
    checked = set()
    status = 0
    runner = glob.glob(os.path.join(args.run_dir, "drc_run_*.log"))
    tables = sorted(set(glob.glob(os.path.join(args.run_dir, "*.log"))) - set(runner))
    unfinished = [os.path.basename(path) for path in tables if "completed in" not in open(path, errors="replace").read()]
    if len(runner) != 1 or "Total DRC Run time" not in open(runner[0], errors="replace").read():
        lines.append(f"FAIL {args.label}: the runner did not finish in {args.run_dir}")
        status = 1
    elif not tables or unfinished:
        lines.append(f"FAIL {args.label}: {len(unfinished)} of {len(tables)} tables did not finish: {' '.join(unfinished[:5])}")
        status = 1
    counts = {}
    if not databases:
        lines.append(f"FAIL {args.label}: the deck wrote no marker database in {args.run_dir}")
        status = 1
    else:
        for path in databases:
            try:
                for rule, count in markers(path, checked).items():
                    counts[rule] = counts.get(rule, 0) + count
            except ElementTree.ParseError as error:
                lines.append(f"FAIL {args.label}: {path} does not parse ({error})")
                status = 1
    total = sum(counts.values())
    rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
    if total:
        lines.append(f"FAIL {args.label}: {total} markers: {rules} ({args.seconds:.0f} s)")
        status = 1
    elif not status:
        lines.append(f"PASS {args.label}: no marker from {len(checked)} rules in {len(tables)} tables of the main deck "
                     f"in {args.seconds:.0f} s")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("blackbox")
step.add_argument("input")
step.add_argument("output")
step.add_argument("--macros", required=True)
step.add_argument("--window", action="store_true", help="a window of the assembly, which may hold no SRAM")
step = commands.add_parser("inject")
step.add_argument("input")
step.add_argument("output")
step.add_argument("--layer", required=True)
step.add_argument("--box", type=float, nargs=4, required=True)
step.add_argument("--clear", type=float, default=1.0)
step.add_argument("--clip", type=float, nargs=4)
step = commands.add_parser("verdict")
step.add_argument("run_dir")
step.add_argument("--label", required=True)
step.add_argument("--seconds", type=float, default=0.0)
step.add_argument("--report")
args = parser.parse_args()
sys.exit({"blackbox": blackbox, "inject": inject, "verdict": verdict}[args.command](args) or 0)
