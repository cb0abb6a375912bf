#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_STACK = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")
METAL_PURPOSES = {"drawing", "pin", "label", "text", "noqrc", "filler"}
DEFAULT_LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


class CheckError(Exception):
    pass


# LAYER CLASSES
def read_layer_names(path):
    """GDS (layer, datatype) -> name such as Metal2.drawing, from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").split("@")[0].strip()
        match = re.fullmatch(r"(\d+)/(\d+)", source)
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise CheckError(f"no layers in the layer table {path}")
    return names


def classify(name):
    """metal: may change in a metal-only revision; marker: another purpose of a metal or via; base: the rest."""
    layer, _, purpose = name.partition(".")
    if not METAL_STACK.match(layer):
        return "base"
    return "metal" if purpose in METAL_PURPOSES else "marker"


# GDS INPUT
def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_keys(layout, top):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            keys[(info.layer, info.datatype)] = index
    return keys


def label_sets(layout, top, keys):
    """Flat labels of every layer as multisets of (string, x, y), in one pass over the hierarchy."""
    labels = {key: Counter() for key in keys}
    layers = {index: key for key, index in keys.items()}
    if not layers:
        return labels
    iterator = db.RecursiveShapeIterator(layout, top, list(layers))
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels[layers[iterator.layer()]][(text.string, text.x, text.y)] += 1
        iterator.next()
    return labels


# LAYER XOR
def xor_layers(base, revision, keys, threads, tile_um):
    """XOR area (dbu^2) and pieces of each layer, flat over the whole hierarchy, tile by tile."""
    base_layout, base_top, base_keys = base
    revision_layout, revision_top, revision_keys = revision
    processor = db.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    empty_base = base_layout.layer()
    empty_revision = revision_layout.layer()
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        base_index = base_keys.get(key, empty_base)
        revision_index = revision_keys.get(key, empty_revision)
        processor.input(f"a{number}", base_layout.begin_shapes(base_top, base_index))
        processor.input(f"b{number}", revision_layout.begin_shapes(revision_top, revision_index))
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask layer XOR")
    results = {}
    for key, region in outputs.items():
        merged = region.merged()
        results[key] = (merged.area(), merged.count())
    return results


# REPORT
def compare(arguments):
    names = read_layer_names(arguments.layers)
    base_layout, base_top = read_gds(arguments.base)
    revision_layout, revision_top = read_gds(arguments.revision)
    if abs(base_layout.dbu - revision_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base_layout.dbu} and {revision_layout.dbu} um")
    base_keys = layer_keys(base_layout, base_top)
    revision_keys = layer_keys(revision_layout, revision_top)
    keys = sorted(set(base_keys) | set(revision_keys))
    if not base_keys or not revision_keys:
        raise CheckError("no layer with shapes in " + (arguments.base if not base_keys else arguments.revision))

    # Every layer must be known before any geometry is compared.
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        raise CheckError(f"layers not in {arguments.layers}: {' '.join(unknown)}")

    areas = xor_layers((base_layout, base_top, base_keys), (revision_layout, revision_top, revision_keys),
                       keys, arguments.threads, arguments.tile)
    dbu_area = base_layout.dbu * base_layout.dbu
    rows = []
    base_labels = label_sets(base_layout, base_top, base_keys)
    revision_labels = label_sets(revision_layout, revision_top, revision_keys)
    for key in keys:
        area, pieces = areas[key]
        base_texts = base_labels.get(key, Counter())
        revision_texts = revision_labels.get(key, Counter())
        texts = sum(((base_texts - revision_texts) + (revision_texts - base_texts)).values())
        if area or texts:
            name = names[key]
            rows.append((name, f"{key[0]}/{key[1]}", classify(name), area * dbu_area, pieces, texts))
    return len(keys), rows


def report(arguments, layer_count, rows, seconds):
    lines = [f"base      {arguments.base}", f"revision  {arguments.revision}", f"layers    {layer_count} compared", ""]
    lines.append(f"{'layer':<20} {'gds':>7}  {'class':<7} {'xor area um2':>14} {'pieces':>7} {'labels':>7}")
    for name, gds, layer_class, area, pieces, texts in rows:
        lines.append(f"{name:<20} {gds:>7}  {layer_class:<7} {area:>14.3f} {pieces:>7} {texts:>7}")
    if not rows:
        lines.append("(no layer differs)")
    lines.append("")
    # Pin, label and noqrc shapes are markers, so only drawing and fill name a mask.
    masks = sorted({name.split(".")[0] for name, _, layer_class, *_ in rows
                    if layer_class == "metal" and name.split(".")[1] in ("drawing", "filler")})
    lines.append("metal masks of the revision: " + (" ".join(masks) if masks else "none"))
    not_metal = [row for row in rows if row[2] != "metal"]
    if not_metal:
        listed = " ".join(f"{row[0]} ({row[1]}, {row[2]})" for row in not_metal)
        count = "1 layer outside the metal stack differs" if len(not_metal) == 1 else f"{len(not_metal)} layers outside the metal stack differ"
        lines.append(f"FAIL masks: {count}: {listed} ({seconds:.0f} s)")
    else:
        count = f"{len(rows)} layer differs" if len(rows) == 1 else f"{len(rows)} layers differ"
        lines.append(f"PASS masks: {count}, none outside the metal stack ({seconds:.0f} s)")
    return "\n".join(lines) + "\n", bool(not_metal)


# FAULT COPIES
def standard_cell_instance(layout, top):
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("sg13g2_") and not re.search(r"fill|decap|tap|antenna", name):
            return instance, name
    raise CheckError("no standard-cell instance in the top cell")


def layer_key(text, names):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if match:
        return int(match.group(1)), int(match.group(2))
    for key, name in names.items():
        if name == text:
            return key
    raise CheckError(f"no layer {text} in the layer table")


def free_spot(layout, top, key):
    """A 1 um square inside the outline with no shape of the layer under it."""
    index = layout.find_layer(*key)
    outline = top.bbox()
    step = int(round(1.0 / layout.dbu))
    for fraction_x in (0.5, 0.25, 0.75, 0.1, 0.9):
        for fraction_y in (0.5, 0.25, 0.75, 0.1, 0.9):
            x = int(outline.left + fraction_x * outline.width())
            y = int(outline.bottom + fraction_y * outline.height())
            for offset in range(0, 200 * step, step):
                box = db.Box(x + offset, y, x + offset + step, y + step)
                if index is None or db.Region(top.begin_shapes_rec_touching(index, box)).is_empty():
                    return box
    raise CheckError(f"no free spot for a shape on {key[0]}/{key[1]}")


def make_fault(arguments):
    layout, top = read_gds(arguments.source)
    if arguments.move_cell is not None:
        instance, cell = standard_cell_instance(layout, top)
        shift = int(round(arguments.move_cell / layout.dbu))
        origin = instance.trans.disp
        instance.transform(db.Trans(shift, 0))
        print(f"fault: {cell} at ({origin.x * layout.dbu:.3f}, {origin.y * layout.dbu:.3f}) moved by {arguments.move_cell} um in x")
    else:
        key = layer_key(arguments.add_shape, read_layer_names(arguments.layers))
        box = free_spot(layout, top, key)
        top.shapes(layout.layer(*key)).insert(box)
        print(f"fault: 1 um square on {key[0]}/{key[1]} at {box.transformed(db.CplxTrans(layout.dbu))}")
    try:
        layout.write(arguments.output)
    except Exception as error:
        raise CheckError(f"cannot write {arguments.output}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files for a metal-only revision.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("base")
    check.add_argument("revision")
    check.add_argument("--layers", default=DEFAULT_LAYER_TABLE, help="KLayout layer properties file that names the layers")
    check.add_argument("--out", help="write the table here as well")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    fault = commands.add_parser("fault")
    fault.add_argument("source")
    fault.add_argument("output")
    kind = fault.add_mutually_exclusive_group(required=True)
    kind.add_argument("--move-cell", type=float, metavar="UM", help="move the first standard-cell instance in x")
    kind.add_argument("--add-shape", metavar="LAYER", help="add a 1 um square on this layer (name or layer/datatype) in a free spot")
    fault.add_argument("--layers", default=DEFAULT_LAYER_TABLE)
    arguments = parser.parse_args()

    start = time.time()
    try:
        if arguments.command == "fault":
            make_fault(arguments)
            return 0
        layer_count, rows = compare(arguments)
    except CheckError as error:
        message = f"FAIL masks: {error}"
        print(message)
        if arguments.command == "compare" and arguments.out:
            with open(arguments.out, "w") as out:
                out.write(message + "\n")
        return 2
    text, failed = report(arguments, layer_count, rows, time.time() - start)
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
