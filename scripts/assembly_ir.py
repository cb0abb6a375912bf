#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def read_arrangement(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            values[found.group(1)] = found.group(2).strip("{}").split()
    return values


def setting(values, name, count=None):
    if name not in values:
        sys.exit(f"FAIL assembly_ir: the arrangement sets no {name}")
    words = values[name]
    if count is not None and len(words) != count:
        sys.exit(f"FAIL assembly_ir: {name} has {len(words)} values, {count} expected")
    return words


# BLOCK STRAPS
# The supply pins of the abstract are the block's TopMetal1 straps, upright and full height.
def read_straps(lef_path):
    text = open(lef_path).read()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"FAIL assembly_ir: no SIZE in {lef_path}")
    straps = {}
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
        name, body = pin.group(1), pin.group(2)
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "TopMetal1":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if y1 - y0 > x1 - x0:
                    straps.setdefault(name, []).append(((x0 + x1) / 2, y0, y1))
    return float(size.group(1)), float(size.group(2)), straps


# Block coordinates of a chip point, for an instance whose placed outline has its lower-left
# corner at the origin.
def to_block(orient, origin, width, height, x, y):
    dx, dy = x - origin[0], y - origin[1]
    if orient in ("FN", "S"):
        dx = width - dx
    if orient in ("FS", "S"):
        dy = height - dy
    if orient not in ("N", "FS", "FN", "S"):
        sys.exit(f"FAIL assembly_ir: orientation {orient} is not handled")
    return dx, dy


def to_chip(orient, origin, width, height, x, y):
    dx, dy = to_block(orient, (0.0, 0.0), width, height, x, y)
    return dx + origin[0], dy + origin[1]


def crossings(values, instance, width, height, straps):
    orient = setting(values, f"{instance}_orient", 1)[0]
    origin = [float(value) for value in setting(values, f"{instance}_origin", 2)]
    nets = setting(values, "supply_nets", 2)
    first = float(setting(values, "strap_first_y", 1)[0])
    step = float(setting(values, "strap_step", 1)[0])
    count = int(setting(values, "strap_count", 1)[0])
    left, right = (float(value) for value in setting(values, "strap_x_range", 2))
    if setting(values, "strap_layer", 1)[0] != "TopMetal2":
        sys.exit("FAIL assembly_ir: the chip straps are not on TopMetal2")
    points = {net: [] for net in nets}
    for index in range(count):
        net = nets[index % 2]
        chip_y = first + index * step
        block_y = to_block(orient, origin, width, height, origin[0], chip_y)[1]
        for x, low, high in sorted(straps.get(net, [])):
            chip_x = to_chip(orient, origin, width, height, x, block_y)[0]
            if low <= block_y <= high and left <= chip_x <= right:
                points[net].append((x, block_y))
    return orient, points


# FAULT SOURCES
# Each rail fed at one point only, on its strap nearest the block's lower-left corner.
def corner_points(straps, nets):
    moved = {}
    for net in nets:
        x, low, _ = min(straps[net])
        moved[net] = [(x, low + 1.0)]
    return moved


def power_table(points, note):
    lines = ["[power]", f"# {note}", 'mode = "func"']
    for net, feed in points.items():
        body = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in feed)
        lines.append(f"sources.{net} = [{body}]")
    return "\n".join(lines) + "\n"


def replace_power(toml, table):
    if "\n[power]\n" not in toml:
        return toml.rstrip("\n") + "\n\n" + table
    start = toml.index("\n[power]\n") + 1
    end = toml.find("\n[", start + 1)
    end = len(toml) if end < 0 else end + 1
    return toml[:start] + table + ("\n" if end < len(toml) else "") + toml[end:]


def sources(args):
    values = read_arrangement(args.arrangement)
    width, height, straps = read_straps(args.lef)
    toml = open(args.config).read()
    os.makedirs(args.out_dir, exist_ok=True)
    for instance in setting(values, "instances"):
        orient, points = crossings(values, instance, width, height, straps)
        for net, feed in points.items():
            if not feed:
                sys.exit(f"FAIL assembly_ir: {instance} meets no chip strap of {net}")
        note = f"{instance} ({orient}): crossings of its TopMetal1 straps with the chip's TopMetal2 straps"
        if args.corner:
            points = corner_points(straps, list(points))
            note = f"{instance} ({orient}), fault: each rail fed at one point in the lower-left corner"
        path = os.path.join(args.out_dir, f"{instance}.toml")
        open(path, "w").write(replace_power(toml, power_table(points, note)))
        rows = ", ".join(f"{net} at {len(feed)} points, block y "
                         + " ".join(f"{y:g}" for y in sorted({round(y, 3) for _, y in feed}))
                         for net, feed in points.items())
        print(f"assembly_ir: {instance} {orient}: {rows}")


# VERDICT
# Sign-off's own figure for each rail, held to the block's share of the chip's drop.
def verdict(args):
    label = f"{args.label} {args.instance}"
    try:
        report = json.load(open(args.report_json))
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        lines = [f"FAIL {label}: no IR result in {args.report_json} ({error})"]
        check = None
    if check is not None:
        rails = {}
        for item in check.get("items", []):
            found = re.match(r"drop/(\S+)$", item.get("name", ""))
            figure = re.match(r"\s*([\d.]+) %.*?,\s*([\d.]+) mV", item.get("text", ""))
            if found and figure:
                rails[found.group(1)] = (float(figure.group(1)), float(figure.group(2)), item["text"])
        lines = []
        if check.get("status") not in ("pass", "fail") or not rails:
            lines.append(f"FAIL {label}: the IR check did not run ({check.get('status')}: "
                         + "; ".join(item.get("text", "") for item in check.get("items", [])) + ")")
        for rail, (percent, millivolts, text) in sorted(rails.items()):
            state = "PASS" if percent <= args.limit else "FAIL"
            lines.append(f"{state} {label} {rail}: {percent:.4f} % ({millivolts:.2f} mV), "
                         f"at most {args.limit:g} %; sign-off: {text}")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if lines and all(line.startswith("PASS") for line in lines) else 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("sources")
step.add_argument("arrangement")
step.add_argument("lef")
step.add_argument("config")
step.add_argument("out_dir")
step.add_argument("--corner", action="store_true")
step = commands.add_parser("verdict")
step.add_argument("instance")
step.add_argument("report_json")
step.add_argument("--limit", type=float, required=True)
step.add_argument("--label", required=True)
step.add_argument("--report")
args = parser.parse_args()
sys.exit({"sources": sources, "verdict": verdict}[args.command](args) or 0)
