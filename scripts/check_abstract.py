#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


# LAYER MAP
# Drawn, pin and label numbers of each routing layer, from the place-and-route platform's map.
def read_map(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = words
        key = (int(number), int(datatype))
        if name == "NAME":
            layers.setdefault(purpose.split("/")[0], {})["label"] = key
        elif purpose.startswith("NET"):
            layers.setdefault(name, {})["drawn"] = key
        elif purpose == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = key
    for name in ROUTING_LAYERS:
        if set(layers.get(name, {})) != {"drawn", "pin", "label"}:
            sys.exit(f"FAIL abstract: {path} lacks the drawn, pin or label layer of {name}")
    return layers


# LEF
def read_lef(path, cell):
    text = open(path).read()
    macro = re.search(rf"\n\s*MACRO\s+{re.escape(cell)}\b(.*?)\n\s*END\s+{re.escape(cell)}\b", text, re.S)
    if not macro:
        sys.exit(f"FAIL abstract: no MACRO {cell} in {path}")
    body = macro.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"\bFOREIGN\s+\S+\s+([-\d.]+)\s+([-\d.]+)", body)
    if not size:
        sys.exit(f"FAIL abstract: MACRO {cell} has no SIZE")
    pins, obstructions = {}, {}
    section, name, layer = None, None, None
    for number, line in enumerate(body.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section, name, layer = "pin", words[1], None
            pins[name] = {"use": "SIGNAL", "rects": []}
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == name:
            section = None
        elif words[0] == "USE" and section == "pin":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if words[0] == "POLYGON" or layer is None or section is None:
                sys.exit(f"FAIL abstract: {path} MACRO {cell} line {number} is not read: {line.strip()}")
            box = db.DBox(*(float(value) for value in words[1:5]))
            if section == "pin":
                pins[name]["rects"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
    width, height = float(size.group(1)), float(size.group(2))
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return db.DBox(-x, -y, width - x, height - y), pins, obstructions


def region(boxes, dbu):
    result = db.Region()
    for box in boxes:
        result.insert(box.to_itype(dbu))
    return result.merged()


def where(polygons, dbu, count=3):
    return ", ".join(str(polygon.bbox().to_dtype(dbu)) for polygon in list(polygons.each())[:count])


def check(args):
    layers = read_map(args.map)
    outline, pins, obstructions = read_lef(args.lef, args.cell)
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"FAIL abstract: no cell {args.cell} in {args.gds}")
    dbu = layout.dbu
    results = []

    def verdict(name, failures, text):
        results.append((name, failures, text))

    # OUTLINE
    boundary = layout.find_layer(189, 4)
    boxes = [shape.dbbox() for shape in cell.shapes(boundary).each()] if boundary is not None else []
    extent = cell.dbbox()
    problems = []
    if len(boxes) != 1:
        problems.append(f"{len(boxes)} boundary shapes")
    elif boxes[0] != outline:
        problems.append(f"boundary {boxes[0]}")
    if not extent.inside(outline):
        problems.append(f"shapes reach {extent}")
    verdict("outline", len(problems), f"LEF SIZE {outline.width():g} x {outline.height():g} um at {outline.p1}; "
            + ("; ".join(problems) if problems else f"GDS boundary and extent {extent} agree"))

    # PINS
    # Every LEF pin rectangle is a pin shape of its layer in the GDS, and carries a label of
    # its name, and every pin shape and label of the GDS belongs to a LEF pin there.
    used = {}
    missing, unlabelled, wrong_layer = [], [], []
    for name, pin in sorted(pins.items()):
        labelled = False
        for layer_name, box in pin["rects"]:
            if layer_name not in layers:
                wrong_layer.append(f"{name} on {layer_name}")
                continue
            pin_layer = layout.find_layer(*layers[layer_name]["pin"])
            shapes = [] if pin_layer is None else \
                [shape for shape in cell.shapes(pin_layer).each_touching(box) if shape.is_box() and shape.bbox() == box.to_itype(dbu)]
            if not shapes:
                missing.append(f"{name} {layer_name} {box}")
                continue
            used.setdefault(layer_name, []).append(box)
            label_layer = layout.find_layer(*layers[layer_name]["label"])
            if label_layer is not None:
                for text in cell.shapes(label_layer).each_touching(box):
                    if text.is_text() and text.text_string == name:
                        labelled = True
        if pin["rects"] and not labelled:
            unlabelled.append(name)
        if not pin["rects"]:
            missing.append(f"{name} has no shape")
    extra, stray_labels = [], []
    for layer_name in ROUTING_LAYERS + ["TopMetal2"]:
        if layer_name not in layers:
            continue
        pin_layer = layout.find_layer(*layers[layer_name]["pin"])
        known = set(str(box.to_itype(dbu)) for box in used.get(layer_name, []))
        if pin_layer is not None:
            for shape in cell.shapes(pin_layer).each():
                if str(shape.bbox()) not in known or not shape.is_box():
                    extra.append(f"{layer_name} {shape.dbbox()}")
        label_layer = layout.find_layer(*layers[layer_name]["label"])
        if label_layer is not None:
            for text in cell.shapes(label_layer).each():
                if not text.is_text():
                    continue
                point = text.dbbox().center()
                owner = pins.get(text.text_string)
                if owner is None or not any(layer == layer_name and box.contains(point) for layer, box in owner["rects"]):
                    stray_labels.append(f"{text.text_string} on {layer_name} at {point}")
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    verdict("pins", len(missing) + len(wrong_layer), f"{len(pins)} LEF pins ({signal} signal), "
            f"{sum(len(pin['rects']) for pin in pins.values())} shapes; not a GDS pin shape: "
            + (", ".join((wrong_layer + missing)[:5]) or "none"))
    verdict("pin_labels", len(unlabelled), "pins without a label of their name on their shape: "
            + (", ".join(unlabelled[:5]) or "none"))
    verdict("gds_pins", len(extra), "GDS pin shapes that are no LEF pin: " + (", ".join(extra[:5]) or "none"))
    notes = []
    for layer_name, boxes in sorted(used.items()):
        blocked = region(obstructions.get(layer_name, []), dbu)
        inside = sum(1 for box in boxes if not (region([box], dbu) & blocked).is_empty())
        if inside:
            notes.append(f"NOTE {args.label}: {inside} of {len(boxes)} {layer_name} pin shapes lie under that layer's OBS")
    verdict("gds_labels", len(stray_labels), "GDS labels off their LEF pin: " + (", ".join(stray_labels[:5]) or "none"))

    # OBSTRUCTIONS
    # Everything drawn on a routing layer, the cells' and the SRAMs' shapes included, lies in a
    # pin of that layer or in its obstruction.
    for layer_name in ROUTING_LAYERS:
        shapes = db.Region()
        for key in ("drawn", "pin"):
            index = layout.find_layer(*layers[layer_name][key])
            if index is not None:
                shapes.insert(cell.begin_shapes_rec(index))
        covered = region(used.get(layer_name, []), dbu) + region(obstructions.get(layer_name, []), dbu)
        outside = shapes - covered.merged()
        verdict(f"obstruction/{layer_name}", outside.count(),
                f"{shapes.count()} shapes, {len(obstructions.get(layer_name, []))} OBS rectangles; uncovered: "
                + (where(outside, dbu) if outside.count() else "none"))

    status = 0
    lines = []
    for name, failures, text in results:
        state = "PASS" if failures == 0 else "FAIL"
        status |= failures != 0
        lines.append(f"{state} {args.label} {name}: {text}")
    lines.append(f"{'FAIL' if status else 'PASS'} {args.label}: the abstract "
                 + ("disagrees with the GDS" if status else "agrees with the GDS"))
    lines = notes + lines
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("map")
parser.add_argument("--cell", required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--report")
sys.exit(check(parser.parse_args()))
