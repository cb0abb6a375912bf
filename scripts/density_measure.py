#!/usr/bin/env python3
import argparse
import json
import math
import sys

import klayout.db as db

# LAYERS AS THE DENSITY DECK COUNTS THEM
# Each layer is its drawing and filler shapes less its slits (Activ adds its mask datatype).
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
    "LBE": ([(157, 0)], []),
}
WINDOW_LAYERS = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PLATE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BOUNDARY = (189, 0)


def region(layout, top, pairs):
    result = db.Region()
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            result += db.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


# WINDOWS
# The deck steps its windows from the lower-left corner of the chip, adds a row against the top
# edge and a column against the right edge where the steps fall short, and keeps only windows
# that lie inside the chip.
def axis(low, length, size, step):
    count = max(1 + math.floor((length - size) / step), 1)
    first = low + (size - step) / 2 if length >= size else low
    starts = [first + step / 2 - size / 2 + index * step for index in range(count)]
    short = length > size + (count - 1) * step
    edge = first + max(length - size, 0) + step / 2 - size / 2
    return starts, short, edge, count


def windows(chip, size, step):
    xs, right_short, right_x, count_x = axis(chip.left, chip.width(), size, step)
    ys, top_short, top_y, count_y = axis(chip.bottom, chip.height(), size, step)
    corners = [(x, y) for x in xs for y in ys]
    if top_short:
        corners += [(xs[0] + index * step, top_y) for index in range(max(2, count_x))]
    if right_short:
        corners += [(right_x, ys[0] + index * step) for index in range(max(2, count_y))]
    if (top_short and chip.width() > size) or (right_short and chip.height() > size):
        corners += [(right_x, top_y + index * step) for index in range(2)]
    boxes = []
    for x, y in corners:
        box = db.DBox(x, y, x + size, y + size)
        if chip.contains(box.p1) and chip.contains(box.p2) and box not in boxes:
            boxes.append(box)
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def measure(args):
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if cell.name == args.top] if args.top else layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL density_measure: {args.gds} has no single top cell {args.top or ''}".rstrip())
    top = tops[0]
    dbu = layout.dbu

    boundary = region(layout, top, [BOUNDARY])
    if not boundary.is_empty():
        chip_region = boundary
        source = "prBoundary"
    else:
        chip_region = db.Region(top.bbox())
        source = "extent"
    chip_area = chip_region.area() * dbu * dbu
    chip = chip_region.bbox().to_dtype(dbu)

    result = {
        "gds": args.gds,
        "top": top.name,
        "chip_source": source,
        "chip_area_um2": chip_area,
        "chip_box_um": [chip.left, chip.bottom, chip.right, chip.top],
        "window_um": args.window,
        "step_um": args.step,
        "layers": {},
    }
    boxes = windows(chip, args.window, args.step)
    result["windows"] = [[box.left, box.bottom, box.right, box.top] for box in boxes]

    for name, (drawn, slits) in LAYERS.items():
        shapes = region(layout, top, drawn)
        if slits:
            shapes -= region(layout, top, slits)
        area = shapes.area() * dbu * dbu
        entry = {"area_um2": area, "density": area / chip_area}
        if name in WINDOW_LAYERS:
            ratios = []
            for box in boxes:
                window = chip_region & db.Region(box.to_itype(dbu))
                window_area = window.area() * dbu * dbu
                ratios.append((shapes & window).area() * dbu * dbu / window_area)
            entry["windows"] = ratios
        if name in PLATE_LAYERS:
            # Plates wider than 35 um both ways, as the slit rule finds them on drawn metal
            drawn_only = region(layout, top, drawn[:1])
            half = int(round(args.plate / 2 / dbu))
            plates = drawn_only.sized(-half).sized(half)
            slit_shapes = region(layout, top, slits)
            entry["plates"] = plates.count()
            entry["plate_area_um2"] = plates.area() * dbu * dbu
            entry["plate_slit_ratios"] = [(slit_shapes & db.Region(plate)).area() / plate.area() for plate in plates.each()]
        result["layers"][name] = entry
        print(f"density_measure: {name} {100 * entry['density']:.3f}%", file=sys.stderr)

    with open(args.output, "w") as output:
        json.dump(result, output, indent=1)
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top")
parser.add_argument("--window", type=float, default=800.0)
parser.add_argument("--step", type=float, default=400.0)
parser.add_argument("--plate", type=float, default=35.0)
sys.exit(measure(parser.parse_args()))
