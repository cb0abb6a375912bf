#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# RULES OF THE DENSITY DECK
# name: (layer, min or max, scope, limit key in the kit's rule values)
RULES = {
    "AFil.g": ("Activ", "min", "global", "AFil_g"),
    "AFil.g1": ("Activ", "max", "global", "AFil_g1"),
    "AFil.g2": ("Activ", "min", "window", "AFil_g2"),
    "AFil.g3": ("Activ", "max", "window", "AFil_g3"),
    "GFil.g": ("GatPoly", "min", "global", "GFil_g"),
    "M1.j": ("Metal1", "min", "global", "M1_j"),
    "M1.k": ("Metal1", "max", "global", "M1_k"),
}
for number in range(2, 6):
    RULES[f"M{number}.j"] = (f"Metal{number}", "min", "global", "Mn_j")
    RULES[f"M{number}.k"] = (f"Metal{number}", "max", "global", "Mn_k")
for number in range(1, 6):
    RULES[f"M{number}Fil.h"] = (f"Metal{number}", "min", "window", "MFil_h")
    RULES[f"M{number}Fil.k"] = (f"Metal{number}", "max", "window", "MFil_k")
RULES.update({
    "TM1.c": ("TopMetal1", "min", "global", "TM1_c"),
    "TM1.d": ("TopMetal1", "max", "global", "TM1_d"),
    "TM2.c": ("TopMetal2", "min", "global", "TM2_c"),
    "TM2.d": ("TopMetal2", "max", "global", "TM2_d"),
    "LBE.i": ("LBE", "max", "global", "LBE_i"),
})
for short, layer in [("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"), ("M5", "Metal5"),
                     ("TM1", "TopMetal1"), ("TM2", "TopMetal2")]:
    RULES[f"Slt.i_{short}"] = (layer, "min", "plate", "Slt_i")

CHIP_LAYERS = {"TopMetal1", "TopMetal2"}
REPORT_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

# The deck prints two decimals, and its hierarchical area counts shapes shared by two cells
# twice (about 0.005 points of Metal1 on this block), so the flat measure may differ by that.
GLOBAL_TOLERANCE = 0.02
WINDOW_TOLERANCE = 0.02
BOX_TOLERANCE = 0.01

# DECK LOG
HEADER = re.compile(r"^# Logfile created on .+ by logger\.rb/v[0-9.]+$")
PREFIX = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)$")
NUMBER = r"([0-9]+(?:\.[0-9]+)?)"
MESSAGES = [
    ("start", r"Starting running IHP-SG13G2 Klayout DRC Density runset on (.+)"),
    ("ruby", r"Ruby Version for klayout: \S+"),
    ("loaded", r"Loading database to memory is complete\."),
    ("output", r"IHP-SG13G2 Klayout DRC Density runset output at: (.+)"),
    ("switches", r"Evaluate switches\."),
    ("threads", r"Configured KLayout worker thread\(s\): (\d+)\."),
    ("deep", r"Deep mode enabled: reading layers and preparing general derivations\."),
    ("precheck", r"PreCheck DRC enabled: (true|false)"),
    ("sanity", r"Density sanity checks enabled: (true|false)"),
    ("sanity_off", r"Density sanity markers are disabled \(set -rd density_sanity=true to enable\)\."),
    ("read", r"Read in polygons from layers\."),
    ("polygons", r"(\w+) has (\d+) polygons"),
    ("values", r"Loaded (TECH|default) DRC rules values from (.+)"),
    ("missing_values", r"The following rules values were missing in tech json and default values were used:"),
    ("missing_value", r"  - (\w+)"),
    ("chip", rf"No prBoundary found\. Using layout extent for chip area: {NUMBER} um\^2\."),
    ("chip", rf"Using prBoundary \(189/0\) for chip area: {NUMBER} um\^2\."),
    ("chip", rf"Using EdgeSeal\.boundary \(39/4\) for chip area: {NUMBER} um\^2\."),
    ("origin", r"Using bbox \((.+)\) for density window origin\."),
    ("outside", r"Layout extent \(.+\) > chip boundary \(.+\)\. Shapes exist outside boundary\."),
    ("total", rf"Total area of the design is {NUMBER} um\^2\."),
    ("derivations", r"Starting density IHP-SG13G2 derivations\."),
    ("rules", r"Starting IHP-SG13G2 DENSITY DRC rules\."),
    ("computing", r"Computing (\w+) area and density\.\.\."),
    ("rule", r"Executing rule (\S+)"),
    ("rule_line", r"#{50}"),
    ("heading", r"\s*Density Report\s*#"),
    ("blank", r""),
    ("units", r"Layer areas and percentages \(units: um\^2\)"),
    ("dash_line", r"-{50}"),
    ("report_total", rf"Total Area\s+= {NUMBER} um\^2"),
    ("layer_area", rf"(\w+)\s+Area\s+=\s+{NUMBER} µm²"),
    ("layer_density", rf"(\w+)\s+Density % =\s+{NUMBER}%\s+\[(?:Min = {NUMBER}%)?(?:,\s+)?(?:Max = {NUMBER}%)?\]"),
    ("done", rf"KLayout DRC run for density table completed in {NUMBER} seconds"),
]
MESSAGES = [(kind, re.compile(pattern + "$")) for kind, pattern in MESSAGES]

# MARKER TEXTS
MARKER_TITLES = {"Global Density Violation", "Local Density Window Violation"}
MARKER_FIELDS = {"chip_bbox_um", "chip_area_um2", "window_bbox_um", "window_area_um2", "layer_area_um2",
                 "ratio_percent", "limit_percent", "gap_percent", "area_gap_um2"}
BOX = re.compile(rf"\(({NUMBER}),({NUMBER})\) - \(({NUMBER}),({NUMBER})\)")


class Failure(Exception):
    pass


def only_file(run_dir, pattern, what):
    paths = sorted(glob.glob(os.path.join(run_dir, pattern)))
    if len(paths) != 1:
        raise Failure(f"missing report: {len(paths)} {what} ({pattern}) in {run_dir}")
    if os.path.getsize(paths[0]) == 0:
        raise Failure(f"missing report: {paths[0]} is empty")
    return paths[0]


def read_runner(path):
    text = open(path, errors="replace").read()
    if "Total DRC Run time" not in text:
        raise Failure(f"the runner did not finish: no run time in {path}")
    found = re.search(r"Using DRC JSON file: (\S+)", text)
    if not found:
        raise Failure(f"the runner names no rule values in {path}")
    return found.group(1)


def read_deck_log(path):
    log = {"rules": [], "values": {}, "areas": {}, "densities": {}, "limits": {}, "chip": None, "total": None,
           "done": None, "precheck": None}
    for number, line in enumerate(open(path, encoding="utf-8", errors="replace").read().splitlines(), 1):
        if number == 1 and HEADER.match(line):
            continue
        prefix = PREFIX.match(line)
        if not prefix:
            raise Failure(f"unparsed line {number} of {path}: {line[:120]!r}")
        message = prefix.group(1)
        for kind, pattern in MESSAGES:
            found = pattern.match(message)
            if found:
                break
        else:
            raise Failure(f"unparsed line {number} of {path}: {message[:120]!r}")
        if kind == "rule":
            log["rules"].append(found.group(1))
        elif kind == "values":
            log["values"][found.group(1)] = found.group(2)
        elif kind == "chip":
            log["chip"] = float(found.group(1))
        elif kind == "report_total":
            log["total"] = float(found.group(1))
        elif kind == "layer_area":
            log["areas"][found.group(1)] = float(found.group(2))
        elif kind == "layer_density":
            log["densities"][found.group(1)] = float(found.group(2))
            log["limits"][found.group(1)] = (found.group(3) and float(found.group(3)),
                                             found.group(4) and float(found.group(4)))
        elif kind == "precheck":
            log["precheck"] = found.group(1)
        elif kind == "done":
            log["done"] = float(found.group(1))
    if log["done"] is None:
        raise Failure(f"the deck did not finish: no completion line in {path}")
    if log["precheck"] != "false":
        raise Failure(f"the deck ran in precheck mode, which leaves the slit rules out ({path})")
    executed = set(log["rules"])
    missing = [rule for rule in RULES if rule not in executed]
    if missing:
        raise Failure(f"rule missing from the report: {' '.join(missing)} not executed in {path}")
    unknown = sorted(executed - set(RULES))
    if unknown:
        raise Failure(f"the deck ran rules that the record does not know: {' '.join(unknown)}")
    twice = sorted(rule for rule in executed if log["rules"].count(rule) > 1)
    if twice:
        raise Failure(f"rules executed twice in {path}: {' '.join(twice)}")
    absent = [layer for layer in REPORT_LAYERS if layer not in log["densities"] or layer not in log["areas"]]
    if absent or log["total"] is None:
        raise Failure(f"the density report of {path} lacks {' '.join(absent) or 'its total area'}")
    return log


def rule_values(log):
    merged = {}
    for kind in ("default", "TECH"):
        if kind not in log["values"]:
            if kind == "default":
                raise Failure("the deck log names no default rule values")
            continue
        merged.update(json.load(open(log["values"][kind]))["drc_rules"])
    return merged


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path} does not parse ({error})")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise Failure(f"{path} is not a complete marker database")
    markers = {rule: [] for rule in RULES}
    for name in root.findall("./categories/category/name"):
        if name.text not in RULES:
            raise Failure(f"{path} has a category that the record does not know: {name.text}")
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'\"")
        if rule not in RULES:
            raise Failure(f"{path} has a marker of an unknown rule: {rule!r}")
        fields = {}
        for value in item.findall("./values/value"):
            text = value.text or ""
            if re.match(r"(polygon|box|edge-pair|edge): ", text):
                continue
            found = re.fullmatch(r"text: '(.*)'", text)
            if not found:
                raise Failure(f"unparsed marker value of {rule} in {path}: {text[:120]!r}")
            content = found.group(1)
            if content in MARKER_TITLES:
                continue
            found = re.fullmatch(r"(\w+)\s+: (.+)", content)
            if not found or found.group(1) not in MARKER_FIELDS:
                raise Failure(f"unparsed marker value of {rule} in {path}: {content[:120]!r}")
            fields[found.group(1)] = found.group(2)
        marker = {}
        if "window_bbox_um" in fields:
            box = BOX.fullmatch(fields["window_bbox_um"])
            if not box:
                raise Failure(f"unparsed window of {rule} in {path}: {fields['window_bbox_um']!r}")
            marker["box"] = [float(box.group(index)) for index in (1, 3, 5, 7)]
        if "ratio_percent" in fields:
            marker["ratio"] = float(fields["ratio_percent"])
        if RULES[rule][2] != "plate" and "ratio" not in marker:
            raise Failure(f"a marker of {rule} in {path} gives no ratio")
        if RULES[rule][2] == "window" and "box" not in marker:
            raise Failure(f"a marker of {rule} in {path} gives no window")
        markers[rule].append(marker)
    return markers


def read_measure(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing measure: {path}")
    measure = json.load(open(path))
    absent = [layer for layer in REPORT_LAYERS if layer not in measure.get("layers", {})]
    if absent:
        raise Failure(f"the measure {path} lacks {' '.join(absent)}")
    return measure


# The deck judges only plates that hold some slit, so a plate without any is counted here.
def short_plates(measure, layer, limit):
    return sum(1 for ratio in measure["layers"][layer]["plate_slit_ratios"] if 100 * ratio < limit)


def beyond(kind, ratio, limit):
    return ratio < limit if kind == "min" else ratio > limit


# CROSS-CHECKS
# The deck reports a rule only where it is broken, so its silence is held to the flat measure of
# the same GDS: every global figure, and every window beyond a limit, must agree.
def cross_check(log, markers, measure, values):
    if abs(measure["chip_area_um2"] - log["total"]) > 0.01:
        raise Failure(f"chip area {measure['chip_area_um2']:.2f} um2 measured, {log['total']:.2f} um2 in the deck")
    for layer in REPORT_LAYERS:
        measured = 100 * measure["layers"][layer]["density"]
        if abs(measured - log["densities"][layer]) > GLOBAL_TOLERANCE:
            raise Failure(f"{layer} density {measured:.3f}% measured, {log['densities'][layer]:.2f}% in the deck")
    for rule, (layer, kind, scope, key) in RULES.items():
        limit = 100 * float(values[key])
        found = markers[rule]
        if scope == "global":
            low, high = log["limits"][layer]
            if (kind == "min" and low != round(limit, 2)) or (kind == "max" and high != round(limit, 2)):
                raise Failure(f"{rule}: limit {limit:.2f}% from the rule values, {low}/{high} in the deck's report")
            measured = 100 * measure["layers"][layer]["density"]
            if abs(measured - limit) > GLOBAL_TOLERANCE and beyond(kind, measured, limit) != bool(found):
                raise Failure(f"{rule}: {len(found)} markers, but {layer} measures {measured:.3f}% against {limit:.2f}%")
        elif scope == "window":
            ratios = [100 * ratio for ratio in measure["layers"][layer]["windows"]]
            expected = [(box, ratio) for box, ratio in zip(measure["windows"], ratios)
                        if beyond(kind, ratio, limit) and abs(ratio - limit) > WINDOW_TOLERANCE]
            for box, ratio in expected:
                match = [marker for marker in found
                         if all(abs(a - b) <= BOX_TOLERANCE for a, b in zip(marker["box"], box))]
                if not match:
                    raise Failure(f"{rule}: window {box} measures {ratio:.3f}% against {limit:.2f}%, and the deck has no marker there")
                if abs(match[0]["ratio"] - ratio) > WINDOW_TOLERANCE:
                    raise Failure(f"{rule}: window {box} measures {ratio:.3f}%, the deck's marker {match[0]['ratio']:.3f}%")
            for marker in found:
                if not any(all(abs(a - b) <= BOX_TOLERANCE for a, b in zip(marker["box"], box))
                           for box in measure["windows"]):
                    raise Failure(f"{rule}: the deck's window {marker['box']} is not among the measured windows")
            if len(found) < len(expected):
                raise Failure(f"{rule}: {len(found)} markers for {len(expected)} windows beyond the limit")
        elif scope == "plate" and len(found) > short_plates(measure, layer, limit):
            raise Failure(f"{rule}: {len(found)} markers, but {short_plates(measure, layer, limit)} {layer} plates "
                          f"over 35 um short of slits were measured")


# FIGURES AND VERDICTS
def asks(kind, scope, limit, values):
    bound = f"{kind} {100 * limit:g}%"
    if scope == "global":
        return f"{bound} global"
    if scope == "window":
        return f"{bound} in every {values['MFil_h_w']:g} um window"
    return f"{bound} slits in plates over {values['Slt_i_w']:g} um"


def figure(measure, layer, kind, scope):
    entry = measure["layers"][layer]
    if scope == "global":
        return f"{100 * entry['density']:.2f}%"
    if scope == "window":
        ratios = entry["windows"]
        index = ratios.index(min(ratios) if kind == "min" else max(ratios))
        x, y = measure["windows"][index][:2]
        word = "lowest" if kind == "min" else "highest"
        return f"{word} {100 * ratios[index]:.1f}% at ({x:.0f}, {y:.0f})"
    if entry["plates"] == 0:
        return "no plate"
    plural = "s" if entry["plates"] > 1 else ""
    return f"{entry['plates']} plate{plural}, lowest slits {100 * min(entry['plate_slit_ratios']):.1f}%"


def verdict(layer, kind, scope, count, short=0):
    if count and kind == "max":
        return "max rule: block's to fix"
    if scope == "plate":
        return "slit rule: block's to fix" if count or short else "met"
    if layer in CHIP_LAYERS:
        return f"{layer}: chip's"
    if count:
        return "min rule: chip's fill"
    return "met"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def record(args):
    runner_values = read_runner(only_file(args.run_dir, "drc_run_*.log", "runner logs"))
    deck_log = read_deck_log(only_file(args.run_dir, "*_density.log", "deck logs"))
    database = only_file(args.run_dir, "*_density.lyrdb", "marker databases")
    values = rule_values(deck_log)
    if os.path.realpath(runner_values) not in {os.path.realpath(path) for path in deck_log["values"].values()}:
        raise Failure(f"the runner's rule values {runner_values} are not those that the deck loaded")
    markers = read_markers(database)
    measure = read_measure(args.measure)
    interiors = read_measure(args.interiors) if args.interiors else None
    cross_check(deck_log, markers, measure, values)

    header = ["Rule", "Layer", "Rule asks", "Block, SRAMs black-boxed"]
    if interiors:
        header.append("With SRAM interiors")
    header += ["Markers", "Verdict"]
    rows = [header]
    counts = {"max": 0, "min": 0}
    broken = {"max": [], "min": []}
    for rule, (layer, kind, scope, key) in RULES.items():
        count = len(markers[rule])
        limit = float(values[key])
        row = [rule, layer, asks(kind, scope, limit, values), figure(measure, layer, kind, scope)]
        if interiors:
            row.append(figure(interiors, layer, kind, scope))
        short = short_plates(measure, layer, 100 * limit) if scope == "plate" else 0
        row += [str(count), verdict(layer, kind, scope, count, short)]
        rows.append(row)
        counts[kind] += count
        if count:
            broken[kind].append(rule)

    text = table(rows) + "\n"
    with open(args.record, "w") as output:
        output.write(text)
    summary = (f"DENSITY {args.label}: {len(RULES)} rules, max-rule markers {counts['max']}"
               f"{' (' + ' '.join(broken['max']) + ')' if broken['max'] else ''}, "
               f"min-rule markers {counts['min']} on {len(broken['min'])} rules, "
               f"deck {deck_log['done']:.0f} s, whole run {args.seconds:.0f} s, record {args.record}")
    print(text + summary)
    if args.report:
        with open(args.report, "w") as report:
            report.write(summary + "\n")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
parser.add_argument("--measure", required=True, help="the measure of the GDS that the deck read")
parser.add_argument("--interiors", help="the measure of the GDS with the SRAMs' interiors")
parser.add_argument("--label", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--report")
parser.add_argument("--seconds", type=float, default=0.0)
arguments = parser.parse_args()
try:
    sys.exit(record(arguments))
except Failure as failure:
    print(f"FAIL density {arguments.label}: {failure}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"FAIL density {arguments.label}: {failure}\n")
    sys.exit(1)
except (KeyError, ValueError, TypeError, json.JSONDecodeError) as error:
    print(f"FAIL density {arguments.label}: unreadable input ({type(error).__name__}: {error})")
    sys.exit(1)
