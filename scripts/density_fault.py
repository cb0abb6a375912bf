#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import sys


# DENSE LAYOUT
# A square outline of 1,300 um, so that the deck steps more than one window each way, whose
# Metal3 covers 90% of it in one plate without slits
def layout(args):
    import klayout.db as db

    target = db.Layout()
    target.dbu = 0.001
    top = target.create_cell(args.top)
    top.shapes(target.layer(189, 0)).insert(db.DBox(0, 0, 1300, 1300))
    top.shapes(target.layer(30, 0)).insert(db.DBox(0, 0, 1300, 1170))
    target.write(args.output)
    print(f"density_fault: {args.output}, Metal3 over 90% of a 1300 x 1300 um outline")
    return 0


# BROKEN REPORTS
def copy(args):
    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    shutil.copytree(args.run_dir, args.output)
    logs = glob.glob(os.path.join(args.output, "*_density.log"))
    databases = glob.glob(os.path.join(args.output, "*_density.lyrdb"))
    if len(logs) != 1 or len(databases) != 1:
        sys.exit(f"FAIL density_fault: {args.run_dir} holds no single deck log and marker database")
    return logs[0], databases[0]


def edit_log(path, change):
    lines = open(path, encoding="utf-8").read().splitlines(keepends=True)
    open(path, "w", encoding="utf-8").write("".join(change(lines)))


def rule_line(lines, rule):
    found = [index for index, line in enumerate(lines) if line.rstrip("\n").endswith(f": Executing rule {rule}")]
    if len(found) != 1:
        sys.exit(f"FAIL density_fault: the deck log has {len(found)} lines for {rule}")
    return found[0]


def missing_report(args):
    log, database = copy(args)
    os.remove(database)


def truncated_log(args):
    log, database = copy(args)
    edit_log(log, lambda lines: lines[:len(lines) // 2])


def unparsed_line(args):
    log, database = copy(args)

    def insert(lines):
        index = rule_line(lines, "M3Fil.k")
        stamp = lines[index].split(": Executing rule")[0]
        return lines[:index + 1] + [f"{stamp}: Window grid reduced for M3Fil.k\n"] + lines[index + 1:]
    edit_log(log, insert)


def missing_rule(args):
    log, database = copy(args)

    def drop(lines):
        index = rule_line(lines, "M3Fil.k")
        return lines[:index] + lines[index + 1:]
    edit_log(log, drop)


def truncated_markers(args):
    log, database = copy(args)
    data = open(database, "rb").read()
    open(database, "wb").write(data[:len(data) // 2])


def dropped_marker(args):
    import xml.etree.ElementTree as ElementTree

    log, database = copy(args)
    tree = ElementTree.parse(database)
    items = tree.getroot().find("items")
    found = [item for item in items.findall("item") if item.findtext("category") == "'M3Fil.k'"]
    if not found:
        sys.exit(f"FAIL density_fault: {database} holds no M3Fil.k marker to drop")
    items.remove(found[0])
    tree.write(database, encoding="utf-8", xml_declaration=True)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("layout")
step.add_argument("output")
step.add_argument("--top", required=True)
for name in ["missing_report", "truncated_log", "unparsed_line", "missing_rule", "truncated_markers", "dropped_marker"]:
    step = commands.add_parser(name)
    step.add_argument("run_dir")
    step.add_argument("output")
args = parser.parse_args()
sys.exit(globals()[args.command](args) or 0)
