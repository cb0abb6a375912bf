#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tools"))
import pnr_log

STAGES = ["1_floorplan", "2_place_global", "3_place_detail", "4_cts", "5_repair", "6_route", "7_timing_eco", "8_fill"]
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
DESIGN_NAME = r"(load_slew|fanout|wire|max_cap)\d+"
SUM_TOLERANCE = 1.0   # um2

# Limits and wire values, read from the flow's own files in main()
LIMITS = {}


class Failure(Exception):
    pass


# SETTINGS
def setting(path, pattern, what):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    match = re.search(pattern, open(path).read(), re.M)
    if not match:
        raise Failure(f"{path}: no {what}")
    return float(match.group(1))


def read_limits(config, sdc, setup, wire_rc):
    LIMITS["utilization"] = setting(config, r"^set target_utilization\s+([\d.]+)", "target_utilization")
    LIMITS["tie_loads"] = int(setting(config, r"^set spare_tie_loads\s+(\d+)", "spare_tie_loads"))
    LIMITS["clock_slew"] = setting(config, r"^set clock_slew_max\s+([\d.]+)", "clock_slew_max")
    margin = setting(config, r"^set placed_slew_margin\s+([\d.]+)", "placed_slew_margin")
    LIMITS["transition"] = setting(sdc, r"^set_max_transition -data_path ([\d.]+)", "data transition limit")
    LIMITS["fan_out"] = int(setting(sdc, r"^set_max_fanout (\d+)", "fan-out limit"))
    LIMITS["port_load"] = setting(sdc, r"^set_load ([\d.]+) \[all_outputs\]", "output load")
    scale = setting(setup, r"^set corner_cap_scale \{slow ([\d.]+)", "slow capacitance scale")
    LIMITS["wire_cap"] = scale * setting(wire_rc, r"^set_wire_rc -signal .*-capacitance ([\d.Ee+-]+)", "signal wire capacitance")
    # A resized cell must meet the limit less the placement repair's margin, from an input edge
    # at the limit itself.
    LIMITS["slew_aim"] = LIMITS["transition"] * (1 - margin / 100)


# DATABASE DUMPS
class Design:
    def __init__(self, path):
        if not os.path.exists(path):
            raise Failure(f"database dump {path} is missing")
        self.core_area = None
        self.masters = {}
        self.insts = {}
        self.nets = {}
        self.net_of = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "C":
                self.core_area = float(fields[1]) * float(fields[2])
            elif fields[0] == "M":
                self.masters[fields[1]] = tuple(float(value) for value in fields[2:5])
            elif fields[0] == "I":
                name, master, kind, x, y = fields[1:6]
                self.insts[name] = (master, kind, float(x), float(y))
            elif fields[0] == "N":
                drivers, loads = fields[3].split(), fields[4].split()
                self.nets[fields[1]] = (drivers, loads)
                for pin in drivers + loads:
                    self.net_of[pin] = fields[1]
        if not self.insts or self.core_area is None:
            raise Failure(f"database dump {path} is incomplete")

    def master(self, inst):
        return self.insts[inst][0]

    def area(self, inst):
        return self.masters[self.insts[inst][0]][0]

    def cells(self):
        return [name for name, item in self.insts.items() if item[1] == "cell"]

    def cell_area(self):
        return sum(self.area(name) for name in self.cells())

    def macro_area(self):
        return sum(self.area(name) for name, item in self.insts.items() if item[1] == "block")

    def centre(self, inst):
        master, kind, x, y = self.insts[inst]
        area, width, height = self.masters[master]
        return x + width / 2, y + height / 2

    def output_net(self, inst):
        for pin in ("X", "Y", "Q", "L_LO", "L_HI", "GCLK"):
            net = self.net_of.get(f"{inst}/{pin}")
            if net:
                return pin, net
        return None, None

    def input_net(self, inst):
        return self.net_of.get(f"{inst}/A")

    def driver(self, net):
        drivers = self.nets[net][0] if net in self.nets else []
        return drivers[0] if drivers else None

    def loads(self, net):
        return self.nets[net][1] if net in self.nets else []


def is_repeater(master):
    return re.fullmatch(r"sg13g2_(buf|inv)_\d+", master) is not None


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def is_rebuilt_tie(design, name):
    match = re.fullmatch(r"constant_([01])_tie_\d+", name)
    return match is not None and design.master(name) == ("sg13g2_tielo", "sg13g2_tiehi")[int(match.group(1))]


def is_hold(name):
    return re.fullmatch(r"hold\d+", name) is not None


def counter(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else None


def instance(pin):
    return pin.rsplit("/", 1)[0]


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# LIBERTY
def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s{}();,":]+(?::[^\s{}();,":]+)*|[{}();:,]', text)
    stack = [("root", [], {}, [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            index += 1
        elif following == ":" and index + 2 < len(tokens):
            # The kit's SRAM views leave out the semicolon after some values.
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ";" else 3
        elif following == "(":
            end = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                stack.append((token, args, {}, []))
                index = end + 2
            else:
                stack[-1][2][token] = args
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            index += 1
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced groups")
    return stack[0][3]


class Table:
    def __init__(self, attrs):
        self.slews = [float(value) for value in attrs["index_1"][0].split(",")]
        self.loads = [float(value) for value in attrs["index_2"][0].split(",")]
        values = [float(value) for row in attrs["values"] for value in row.split(",")]
        width = len(self.loads)
        self.values = [values[row * width:(row + 1) * width] for row in range(len(self.slews))]

    def lookup(self, slew, load):
        def bracket(axis, value):
            upper = next((position for position in range(1, len(axis)) if axis[position] >= value), len(axis) - 1)
            return upper - 1, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
        row, across = bracket(self.slews, slew)
        column, along = bracket(self.loads, load)
        near = self.values[row][column] + (self.values[row][column + 1] - self.values[row][column]) * along
        far = self.values[row + 1][column] + (self.values[row + 1][column + 1] - self.values[row + 1][column]) * along
        return near + (far - near) * across


class Library:
    def __init__(self, paths):
        self.input_caps = defaultdict(dict)
        self.max_caps = defaultdict(dict)
        self.arcs = defaultdict(lambda: defaultdict(list))
        self.widest_input = {}
        for path in paths:
            if not os.path.exists(path):
                raise Failure(f"Liberty file {path} is missing")
            for library in liberty_groups(path):
                for cell in library[3]:
                    if cell[0] == "cell":
                        self.read_cell(cell[1][0], cell[3])

    def read_cell(self, name, groups):
        pins = [group for group in groups if group[0] == "pin"]
        for bus in (group for group in groups if group[0] == "bus"):
            pins += [bus] + [(kind, args, {**bus[2], **attrs}, inner) for kind, args, attrs, inner in bus[3] if kind == "pin"]
        for kind, args, attrs, inner in pins:
            if attrs.get("direction") == "input" and "capacitance" in attrs:
                capacitance = float(attrs["capacitance"])
                self.input_caps[name][args[0]] = capacitance
                self.widest_input[name] = max(self.widest_input.get(name, 0.0), capacitance)
            if attrs.get("direction") != "output":
                continue
            if "max_capacitance" in attrs:
                self.max_caps[name][args[0]] = float(attrs["max_capacitance"])
            for timing in inner:
                if timing[0] != "timing" or timing[2].get("timing_type", "combinational") not in ("combinational", "rising_edge"):
                    continue
                tables = [(table[0], Table(table[2])) for table in timing[3]
                          if table[0] in ("rise_transition", "fall_transition", "cell_rise", "cell_fall") and "index_2" in table[2]]
                self.arcs[name][args[0]] += tables

    def pin_cap(self, master, pin):
        return self.input_caps.get(master, {}).get(pin, self.widest_input.get(master, 0.0))

    def worst(self, master, pin, load, slew, kind):
        values = [table.lookup(slew, load) for name, table in self.arcs[master][pin] if kind in name]
        return max(values) if values else None


# SYNTHESIZED NETLIST
def synthesized_cells(path, masters):
    if not os.path.exists(path):
        raise Failure(f"synthesized netlist {path} is missing")
    cells = {}
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
        if match and match.group(1) in masters:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Failure(f"synthesized netlist {path} holds no cell")
    return cells


# LEDGER
# Every stage's change of cell area is split into rows of cells added, removed and resized, so
# the rows add up to the routed block's area.
class Ledger:
    def __init__(self):
        self.rows = []

    def add(self, stage, cause, change, cells, area):
        if cells not in ("+0", "-0", "0") or abs(area) > 1e-6:
            self.rows.append((stage, cause, change, cells, area))

    def total(self):
        return sum(row[4] for row in self.rows)

    def added(self, stage, cause, change, design, names):
        self.add(stage, cause, change, f"+{len(names)}", sum(design.area(name) for name in names))

    def removed(self, stage, cause, change, design, names):
        self.add(stage, cause, change, f"-{len(names)}", -sum(design.area(name) for name in names))

    def resized(self, stage, cause, before, after, names):
        up = [name for name in names if after.area(name) > before.area(name)]
        down = [name for name in names if after.area(name) < before.area(name)]
        same = [name for name in names if after.area(name) == before.area(name)]
        for change, group in (("cells sized up", up), ("cells sized down", down), ("cells swapped at equal area", same)):
            self.add(stage, cause, change, f"{len(group)}", sum(after.area(n) - before.area(n) for n in group))


def stage_changes(before, after):
    new = [name for name in after.cells() if name not in before.insts]
    gone = [name for name in before.cells() if name not in after.insts]
    changed = [name for name in after.cells() if name in before.insts and before.master(name) != after.master(name)]
    return new, gone, changed


# CONSTANT NETS
# The flow's rebuild of the constant nets takes out the repeaters behind the tie cells and gives
# every group of loads a tie cell of its own. Its cells go to the tie cells' rows, and the rest
# of the stage is split as before. Within global placement the synthesis repeaters behind the
# ties stay with the placer, which takes every synthesis buffer out first, and the buffers of
# its own repair on those nets never reach the stage's database.
def constant_rebuild(ledger, stage, before, after, new, gone, repeaters=True):
    ties = [n for n in new if is_rebuilt_tie(after, n)]
    if not ties:
        return new, gone
    old_ties = {n for n in before.cells() if is_tie(before.master(n)) and not n.startswith("spare_")}
    behind = set()
    for tie in old_ties if repeaters else []:
        behind |= tree_members(before, before.output_net(tie)[1])
    replaced = [n for n in gone if n in old_ties]
    unbuffered = [n for n in gone if n in behind]
    ledger.added(stage, "tie cells", "ties of the constant-net rebuild", after, ties)
    ledger.removed(stage, "tie cells", "ties replaced by the rebuild", before, replaced)
    ledger.removed(stage, "tie cells", "buffers behind ties removed by the rebuild", before, unbuffered)
    taken = set(ties + replaced + unbuffered)
    return [n for n in new if n not in taken], [n for n in gone if n not in taken]


# The flow's rebuild within global placement prints its pins and ties for each constant and the
# repeaters that it removed. Those repeaters came and went within the stage and no database
# holds them, so the log gives their count alone.
REBUILD_TIES = r"^constant ([01]): (\d+) pins on (\d+) tie cells now on (\d+) \((\d+) new\)"
REBUILD_REPEATERS = r"^constant nets: (\d+) repeaters removed"


def rebuild_note(path, design):
    lines = pnr_log.read_log(path)
    ties = [match for line in lines for match in [re.match(REBUILD_TIES, line)] if match]
    repeaters = [match for line in lines for match in [re.match(REBUILD_REPEATERS, line)] if match]
    created = {value: [n for n in design.cells() if re.fullmatch(rf"constant_{value}_tie_\d+", n)] for value in "01"}
    if not ties and not repeaters:
        if created["0"] or created["1"]:
            raise Failure(f"{os.path.basename(path)}: no lines of the constant-net rebuild, whose ties the database holds")
        return []
    if sorted(match.group(1) for match in ties) != ["0", "1"] or len(repeaters) != 1:
        raise Failure(f"{os.path.basename(path)}: the constant-net rebuild's lines are incomplete")
    for match in ties:
        if len(created[match.group(1)]) != int(match.group(5)):
            raise Failure(f"constant {match.group(1)}: the database holds {len(created[match.group(1)])} new ties, the rebuild"
                          f" created {match.group(5)}")
    parts = [f"{match.group(2)} pins of constant {match.group(1)} on {match.group(4)} ties ({match.group(5)} new)" for match in ties]
    return [f"The constant-net rebuild of global placement put {' and '.join(parts)}, and removed {repeaters[0].group(1)}"
            f" repeaters that came and went within the stage, so their area is in no row."]


def fail_if_more(what, found, logged, verb="inserted"):
    if found > logged:
        raise Failure(f"{what}: the database holds {found}, its log {verb} only {logged}")


def sizing_note(before, after, names, figures):
    up = sum(1 for name in names if after.area(name) > before.area(name))
    down = sum(1 for name in names if after.area(name) < before.area(name))
    return f"{up} up and {down} down in the databases, {figures['up']} up and {figures['down']} down in the repair's log"


# ELECTRICAL REPAIR BY LIMIT
# A repair buffer takes the limit of the net that its tree replaced: the root driver's net before
# the stage, through the synthesis repeaters that the stage removed. Over the fan-out limit it is
# fan-out; else over the driver's capacitance limit (pins and the net's half perimeter) it is load;
# else slew. A root at a tie cell makes it a buffer of a constant net.
def root_of(design, inst, inserted, memo):
    path = []
    while inst not in memo:
        path.append(inst)
        net = design.input_net(inst)
        driver = design.driver(net) if net else None
        if driver is None:
            memo[inst] = ":open"
        elif driver.startswith(":") or instance(driver) not in inserted or instance(driver) in path:
            memo[inst] = driver
        else:
            inst = instance(driver)
            continue
        break
    for item in path:
        memo[item] = memo[inst]
    return memo[inst]


def limit_of(before, after, library, root, inserted):
    if root.startswith(":"):
        driver, driver_master, driver_pin = None, "sg13g2_buf_4", "X"
    else:
        driver, driver_pin = root.rsplit("/", 1)
        driver_master = (before.insts.get(driver) or after.insts[driver])[0]
        if is_tie(driver_master):
            return "constant", False
    design = before if root in before.net_of else after
    loads = []
    queue = [design.net_of.get(root)]
    while queue:
        for pin in design.loads(queue.pop()):
            load = instance(pin)
            through = not pin.startswith(":") and is_repeater(design.master(load)) and (
                load not in after.insts if design is before else load in inserted)
            if through:
                queue.append(design.output_net(load)[1])
            else:
                loads.append(pin)
    capacitance = sum(LIMITS["port_load"] if pin.startswith(":") else
                      library.pin_cap((after.insts.get(instance(pin)) or before.insts[instance(pin)])[0], pin.rsplit("/", 1)[1])
                      for pin in loads)
    points = [after.centre(name) for name in [driver] + [instance(pin) for pin in loads] if name in after.insts]
    capacitance += half_perimeter(points) * LIMITS["wire_cap"]
    over_load = capacitance > library.max_caps.get(driver_master, {}).get(driver_pin, math.inf)
    if len(loads) > LIMITS["fan_out"]:
        return "fan-out", over_load
    return ("load" if over_load else "slew"), over_load


# STAGES
def placement_stage(ledger, before, after, library, figures):
    stage = "global placement"
    new, gone, changed = stage_changes(before, after)
    new, gone = constant_rebuild(ledger, stage, before, after, new, gone, repeaters=False)
    spares = [n for n in new if n.startswith("spare_")]
    ties = [n for n in new if n not in spares and is_tie(after.master(n))]
    taps = [n for n in new if n not in spares and "_tap_" in n]
    ports = [n for n in new if re.fullmatch(r"(input|output)\d+", n)]
    if not ports:
        raise Failure("global placement: no port buffer (inputN, outputN) in the database")
    fail_if_more("port buffers", len(ports), figures["ports"])
    fail_if_more("tie cells", len(ties), figures["ties"])

    # Steps by name counter: the placer's buffers come before the port buffers, then come
    # repair_design's tie cells (as many as its log counts, kept or not) and buffers, and then
    # those of repair_timing.
    first_port = min(counter(n) for n in ports)
    last_design = max(counter(n) for n in ports) + figures["ties"] + figures["design_buffers"]
    placer, design, timing, hold, other = [], [], [], [], []
    for name in new:
        number = counter(name)
        if name in spares or name in ties or name in taps or name in ports:
            continue
        elif is_hold(name):
            hold.append(name)
        elif number is None:
            other.append(name)
        elif number < first_port:
            placer.append(name)
        elif number <= last_design and re.fullmatch(DESIGN_NAME, name):
            design.append(name)
        else:
            timing.append(name)
    rebuilt = [n for n in timing if n.startswith("remap")]
    timing_buffers = [n for n in timing if n not in rebuilt]
    fail_if_more("repair_design buffers", len(design), figures["design_buffers"])
    fail_if_more("hold buffers of global placement", len(hold), figures["hold"])
    fail_if_more("repair_timing buffers", len(timing_buffers), figures["inserted"])

    inserted = set(placer + design + ports + timing_buffers)
    memo = {}
    roots = {}
    kinds = {}
    for name in placer + design:
        root = root_of(after, name, inserted, memo)
        if root not in roots:
            roots[root] = limit_of(before, after, library, root, inserted)
        kind, over_load = roots[root]
        if name in design and kind != "constant":
            reason = re.match(r"[a-z_]+?(?=\d)", name).group(0)
            kind = {"fanout": "fan-out", "wire": "slew", "max_cap": "load"}.get(reason, "load" if over_load else "slew")
        kinds[name] = kind
    for step, names in (("placer's buffers", placer), ("repair_design buffers", design)):
        for kind in ("fan-out", "load", "slew"):
            ledger.added(stage, "electrical repair", f"{step}, {kind} limit", after, [n for n in names if kinds[n] == kind])
    ledger.added(stage, "electrical repair", "port buffers", after, ports)

    # The placer takes the synthesis buffers out before its repair (the floorplan's area less
    # the movable area that it reports); the other repeaters went in the later repairs.
    repeaters = [n for n in gone if is_repeater(before.master(n))]
    buffers = [n for n in repeaters if before.master(n).startswith("sg13g2_buf_")]
    stripped = before.cell_area() - figures["movable"]
    ledger.add(stage, "electrical repair", "synthesis buffers taken out by the placer", f"-{len(buffers)}", -stripped)
    ledger.add(stage, "electrical repair", "synthesis inverters and buffers removed later", f"-{len(repeaters) - len(buffers)}",
               stripped - sum(before.area(n) for n in repeaters))

    ledger.added(stage, "setup repair", "cones rebuilt, new gates", after, rebuilt)
    ledger.removed(stage, "setup repair", "cones rebuilt, gates removed", before, [n for n in gone if n not in repeaters])
    ledger.added(stage, "setup repair", "buffers", after, timing_buffers)
    ledger.resized(stage, "setup sizing", before, after, changed)
    ledger.added(stage, "hold", "hold buffers", after, hold)
    ledger.added(stage, "tie cells", "tie cells added", after, ties)
    ledger.added(stage, "tie cells", "placer's buffers on constant nets", after, [n for n in placer if kinds[n] == "constant"])
    ledger.added(stage, "spares", "spare cells", after, spares)
    ledger.added(stage, "other", "buffers of the tapped nets", after, taps)
    ledger.added(stage, "other", "cells of no known step", after, other)
    notes = [
        f"The placer reports +{figures['placer']:.2f} um2 over its movable area of {figures['movable']:.2f} um2, which leaves out"
        f" {stripped:.2f} um2 of synthesis buffers, so +{figures['placer'] - stripped:.2f} um2 net. {len(placer)} of its buffers"
        f" ({sum(after.area(n) for n in placer):.0f} um2) are in the stage's database.",
        f"Sizing in global placement: {sizing_note(before, after, changed, figures)}.",
    ]
    return {"electrical": set(placer + design + ports), "setup buffers": set(timing_buffers)}, notes


def tree_members(design, net):
    members = set()
    queue = [net]
    while queue:
        for pin in design.loads(queue.pop()):
            inst = instance(pin)
            if not pin.startswith(":") and inst not in members and is_repeater(design.master(inst)):
                members.add(inst)
                queue.append(design.output_net(inst)[1])
    return members


def reaches_reset(design, inst):
    seen = {inst}
    queue = [inst]
    while queue:
        for pin in design.loads(design.output_net(queue.pop())[1]):
            if pin.endswith("/RESET_B"):
                return True
            if not pin.startswith(":") and instance(pin) not in seen and is_repeater(design.master(instance(pin))):
                seen.add(instance(pin))
                queue.append(instance(pin))
    return False


def is_clock_tree(name):
    return name.startswith(("clkbuf_", "clk_trunk_")) or "_gclk_buffer" in name


def clock_tree_stage(ledger, before, after):
    stage = "clock tree"
    new, gone, changed = stage_changes(before, after)
    new, gone = constant_rebuild(ledger, stage, before, after, new, gone)
    clock = [n for n in new if is_clock_tree(n)]
    scan = [n for n in new if n.startswith("scan_en_")]
    reset = [n for n in new if n.startswith("rst_n_sync_")]
    scan_net = before.net_of.get(":scan_en")
    scan_chain = tree_members(before, scan_net) if scan_net else set()
    replaced_scan = [n for n in gone if n in scan_chain]
    replaced_reset = [n for n in gone if n not in scan_chain and reaches_reset(before, n)]
    ledger.added(stage, "clock tree", "tree buffers, trunk and clock gate buffers", after, clock)
    ledger.added(stage, "scan_en tree", "tree built", after, scan)
    ledger.removed(stage, "scan_en tree", "repair buffers that it replaced", before, replaced_scan)
    ledger.added(stage, "reset tree", "tree built", after, reset)
    ledger.removed(stage, "reset tree", "repair buffers that it replaced", before, replaced_reset)
    ledger.added(stage, "other", "cells of no known step", after, [n for n in new if n not in clock + scan + reset])
    ledger.removed(stage, "other", "cells removed by no known step", before,
                   [n for n in gone if n not in replaced_scan and n not in replaced_reset])
    ledger.resized(stage, "other", before, after, changed)
    notes = []
    for label, names in (("scan_en", scan), ("reset", reset)):
        sizes = defaultdict(int)
        for name in names:
            sizes[after.master(name)] += 1
        listed = ", ".join(f"{count} {master}" for master, count in sorted(sizes.items(), key=lambda item: after.masters[item[0]][0]))
        if names:
            notes.append(f"The {label} tree holds {len(names)} cells of {sum(after.area(n) for n in names):.0f} um2 ({listed}).")
    return {}, [" ".join(notes)] if notes else []


def repair_stage(ledger, before, after, figures, stage, post_route=False):
    new, gone, changed = stage_changes(before, after)
    new, gone = constant_rebuild(ledger, stage, before, after, new, gone)
    hold = [n for n in new if is_hold(n)]
    fail_if_more(f"hold buffers of {stage}", len(hold), figures["hold"])
    recovery = figures.get("recovery")
    if recovery is not None:
        return routed_repair_stage(ledger, before, after, figures, stage, new, gone, changed, hold)

    # repair_design runs first, so its buffers hold the lowest name counters of the stage.
    numbered = sorted((n for n in new if not is_hold(n) and counter(n) is not None), key=counter)
    first = counter(numbered[0]) if numbered else 0
    design = [n for n in numbered if counter(n) < first + figures["design_buffers"] and re.fullmatch(DESIGN_NAME, n)]
    design += second_design(numbered, figures)
    rest = [n for n in new if not is_hold(n) and n not in design]
    rebuilt = [n for n in rest if n.startswith("remap")]
    rest = [n for n in rest if n not in rebuilt]
    resized_hold = [n for n in changed if "dlygate" in before.master(n) + after.master(n) or is_hold(n)]
    resized = [n for n in changed if n not in resized_hold]
    ledger.added(stage, "electrical repair", "repair_design buffers", after, design)
    cause = "post-route repair" if post_route else "setup repair"
    logged = figures["setup"] if post_route else figures
    cones = logged.get("cones", 0)
    if rebuilt and not cones:
        raise Failure(f"{stage}: the database holds {len(rebuilt)} cells of rebuilt cones, its log rebuilt none")
    fail_if_more("setup repair buffers", len(rest), logged["inserted"])
    if not cones:
        fail_if_more("buffers removed by setup repair", len(gone), logged["removed"])
    if post_route:
        fail_if_more(f"cells resized in {stage}", len(changed), logged["resized"] + figures["hold_resized"], "resized")
    ledger.added(stage, cause, "buffers", after, rest)
    if cones:
        # A rebuilt cone takes its old gates and repeaters out, so the cells removed are not bound
        # by the buffer count of the repair's log.
        ledger.added(stage, cause, f"cones rebuilt ({cones}), new gates", after, rebuilt)
        ledger.removed(stage, cause, "cones rebuilt, cells removed" + (" and buffers removed" if logged["removed"] else ""), before, gone)
    else:
        ledger.removed(stage, cause, "buffers removed", before, gone)
    ledger.resized(stage, cause if post_route else "setup sizing", before, after, resized)
    ledger.added(stage, "hold", "hold buffers and delay cells", after, hold)
    ledger.resized(stage, "hold", before, after, resized_hold)
    notes = [] if post_route else [f"Sizing in the repair stage: {sizing_note(before, after, resized, figures)}."]
    return {"electrical": set(design), "setup buffers": set(rest)}, notes


# A second repair_design after routing numbers its buffers last.
def second_design(numbered, figures):
    count = figures.get("second_design_buffers", 0)
    return [n for n in numbered[len(numbered) - count:] if re.fullmatch(DESIGN_NAME, n)] if count else []


# ROUTED AREA RECOVERY
# After routing, area recovery runs first, then repair_design, hold repair and setup repair.
# Buffers that the recovery inserts hold the lowest name counters of the stage, repair_design's
# the next. No database stands between the steps, so a resized cell shows once at its net
# change: sized down or up, it counts with the recovery, and the logs must hold at least as
# many resizings in that direction. Cells removed must belong to exactly one step that removes.
def routed_repair_stage(ledger, before, after, figures, stage, new, gone, changed, hold):
    recovery, setup = figures["recovery"], figures["setup"]
    numbered = sorted((n for n in new if not is_hold(n) and counter(n) is not None), key=counter)
    recovered = numbered[:recovery["inserted"]]
    numbered = numbered[recovery["inserted"]:]
    first = counter(numbered[0]) if numbered else 0
    design = [n for n in numbered if counter(n) < first + figures["design_buffers"] and re.fullmatch(DESIGN_NAME, n)]
    design += second_design(numbered, figures)
    rest = [n for n in new if not is_hold(n) and n not in design and n not in recovered]
    rebuilt = [n for n in rest if n.startswith("remap")]
    rest = [n for n in rest if n not in rebuilt]
    fail_if_more("setup repair buffers after routing", len(rest), setup["inserted"])

    steps = [(cause, step) for cause, step in (("routed area recovery", recovery), ("post-route repair", setup)) if step["cones"]]
    if rebuilt and len(steps) != 1:
        raise Failure(f"{stage}: {len(rebuilt)} cells of rebuilt cones, and {len(steps)} logged steps rebuilt cones")
    removing = [(cause, step) for cause, step in (("routed area recovery", recovery), ("post-route repair", setup))
                if step["removed"] or step["cones"]]
    if gone and len(removing) != 1:
        raise Failure(f"{stage}: {len(gone)} cells removed, and {len(removing)} logged steps removed cells")
    if gone:
        cause, step = removing[0]
        if not step["cones"]:
            fail_if_more(f"buffers removed by {cause}", len(gone), step["removed"], "removed")

    resized_hold = [n for n in changed if "dlygate" in before.master(n) + after.master(n) or is_hold(n)]
    resized = [n for n in changed if n not in resized_hold]
    up = [n for n in resized if after.area(n) > before.area(n)]
    down = [n for n in resized if after.area(n) < before.area(n)]
    fail_if_more("cells sized up after routing", len(up), recovery["up"] + setup["up"] + figures["hold_resized"], "sized")
    fail_if_more("cells sized down after routing", len(down), recovery["down"] + setup["down"] + figures["hold_resized"], "sized")

    ledger.add(stage, "routed area recovery", "cells sized down", f"{len(down)}", sum(after.area(n) - before.area(n) for n in down))
    ledger.add(stage, "routed area recovery", "cells sized up", f"{len(up)}", sum(after.area(n) - before.area(n) for n in up))
    same = [n for n in resized if n not in up and n not in down]
    ledger.add(stage, "routed area recovery", "cells swapped at equal area", f"{len(same)}", 0.0)
    ledger.added(stage, "routed area recovery", "buffers", after, recovered)
    ledger.added(stage, "electrical repair", "repair_design buffers", after, design)
    ledger.added(stage, "post-route repair", "setup repair buffers", after, rest)
    if rebuilt:
        ledger.added(stage, steps[0][0], "cones rebuilt, new gates", after, rebuilt)
    if gone:
        ledger.removed(stage, removing[0][0], "cells removed" if removing[0][1]["cones"] else "buffers removed", before, gone)
    ledger.added(stage, "hold", "hold buffers and delay cells", after, hold)
    ledger.resized(stage, "hold", before, after, resized_hold)
    notes = [f"Sizing after routing: {len(up)} up and {len(down)} down in the databases, where the area recovery logged"
             f" {recovery['up']} up and {recovery['down']} down, the setup repair after it {setup['up']} up and {setup['down']} down,"
             f" and hold repair resized {figures['hold_resized']}. A cell that more than one step resized counts once, at its net"
             f" change, with the recovery."]
    return {"electrical": set(design), "setup buffers": set(rest)}, notes


def unchanged_stage(ledger, before, after, stage):
    new, gone, changed = stage_changes(before, after)
    new, gone = constant_rebuild(ledger, stage, before, after, new, gone)
    ledger.added(stage, "other", "cells added", after, new)
    ledger.removed(stage, "other", "cells removed", before, gone)
    ledger.resized(stage, "other", before, after, changed)
    return {}, []


# MOST EACH CAUSE CAN GIVE
def family(master):
    match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", master)
    return match.group(1) if match else None


def net_load(design, library, net):
    drivers, loads = design.nets.get(net, ([], []))
    capacitance = sum(LIMITS["port_load"] if pin.startswith(":") else library.pin_cap(design.master(instance(pin)), pin.rsplit("/", 1)[1])
                      for pin in loads)
    points = [design.centre(instance(pin)) for pin in drivers + loads if not pin.startswith(":")]
    return capacitance + half_perimeter(points) * LIMITS["wire_cap"]


def smallest_fit(design, library, inst, candidates):
    pin, net = design.output_net(inst)
    if net is None:
        return None
    load = net_load(design, library, net)
    slew = LIMITS["clock_slew"] if design.master(inst) in SCAN_FLOPS else LIMITS["transition"]
    for master in sorted(candidates, key=lambda m: design.masters[m][0]):
        transition = library.worst(master, pin, load, slew, "transition")
        if transition is not None and transition <= LIMITS["slew_aim"] and load <= library.max_caps[master].get(pin, math.inf):
            return master
    return None


def downsize_saving(design, library, names, floor=None):
    saving = 0.0
    count = 0
    for name in names:
        master = design.master(name)
        candidates = [m for m in design.masters if family(m) == family(master) and design.masters[m][0] < design.masters[master][0]
                      and (floor is None or design.masters[m][0] >= design.masters[floor[name]][0])]
        fit = smallest_fit(design, library, name, candidates + [master])
        if fit and fit != master:
            saving += design.area(name) - design.masters[fit][0]
            count += 1
    return count, saving


def hold_chain_saving(design, fast):
    holds = {n for n in design.cells() if is_hold(n)}
    options = ["sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1", "sg13g2_buf_1"]
    load, slew, step = 0.005, 0.05, 0.001   # pF, ns, ns
    reach = {m: max(1, int(fast.worst(m, "X", load, slew, "cell_") / step)) for m in options}
    saving = 0.0
    chains = 0
    for head in holds:
        if instance(design.driver(design.input_net(head)) or ":") in holds:
            continue
        chain = [head]
        while True:
            loads = [instance(p) for p in design.loads(design.output_net(chain[-1])[1]) if not p.startswith(":")]
            if len(loads) != 1 or loads[0] not in holds or loads[0] in chain:
                break
            chain.append(loads[0])
        if len(chain) < 2:
            continue
        # Fewest area of delay cells whose delays add up to at least the chain's
        target = math.ceil(sum(fast.worst(design.master(n), "X", load, slew, "cell_") for n in chain) / step)
        best = [0.0] * (target + 1)
        for total in range(1, target + 1):
            best[total] = min(best[max(0, total - reach[m])] + design.masters[m][0] for m in options)
        area = sum(design.area(n) for n in chain)
        if best[target] < area - 1e-6:
            saving += area - best[target]
            chains += 1
    return chains, saving


def most_it_can_give(design, library, fast, first_master, groups):
    cells = design.cells()
    scan = [n for n in cells if n.startswith("scan_en_")]
    reset = [n for n in cells if n.startswith("rst_n_sync_")]
    taken = {n for n in cells if n.startswith("spare_") or is_clock_tree(n)} | set(scan) | set(reset)
    rows = []

    # Tie cells shared up to the fan-out limit, the buffers behind them included
    ties = [n for n in cells if n not in taken and is_tie(design.master(n))]
    pins_by_kind = defaultdict(int)
    per_tie = []
    behind = set()
    for tie in ties:
        members = tree_members(design, design.output_net(tie)[1])
        nets = [design.output_net(tie)[1]] + [design.output_net(m)[1] for m in members]
        pins = sum(1 for net in nets for pin in design.loads(net) if pin.startswith(":") or instance(pin) not in members)
        pins_by_kind[design.master(tie)] += pins
        per_tie.append(pins)
        behind |= members
    shared = sum(math.ceil(pins / LIMITS["tie_loads"]) for pins in pins_by_kind.values())
    present = sum(design.area(n) for n in ties) + sum(design.area(n) for n in behind)
    rows.append(("tie cells", f"{len(ties)} ties and {len(behind)} buffers behind them for {sum(per_tie)} pins, as"
                 f" {shared} ties of {LIMITS['tie_loads']} pins", max(0.0, present - shared * design.masters["sg13g2_tielo"][0]),
                 "estimate, upper bound"))
    taken |= set(ties) | behind

    # Buffer trees of scan_en and the synchronized reset
    for label, names in (("scan_en tree", scan), ("reset tree", reset)):
        leaves = [n for n in names if re.search(r"_tree_0_\d+$", n)]
        for part, group in (("leaves", leaves), ("upper levels and root", [n for n in names if n not in leaves])):
            if group:
                count, saving = downsize_saving(design, library, group)
                rows.append((label, f"{part}: {count} of {len(group)} smaller", saving, "estimate"))

    flops = [n for n in cells if n not in taken and design.master(n) in ("sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_2")]
    count, saving = downsize_saving(design, library, flops)
    rows.append(("setup sizing", f"2-strength flops: {count} of {len(flops)} to 1-strength", saving, "upper bound, setup unchecked"))
    taken |= set(flops)

    chains, saving = hold_chain_saving(design, fast)
    rows.append(("hold", f"{chains} hold chains as fewer delay cells", saving, "estimate, fast corner at a nominal load"))
    taken |= {n for n in cells if is_hold(n)}

    # Cells sized up since they first appeared, back toward that size
    sized = [n for n in cells if n not in taken and n in first_master and "dlygate" not in design.master(n)
             and family(design.master(n)) == family(first_master[n]) and design.area(n) > design.masters[first_master[n]][0]]
    count, saving = downsize_saving(design, library, sized, floor=first_master)
    rows.append(("setup sizing", f"cells sized up: {count} of {len(sized)} smaller", saving, "upper bound, setup unchecked"))
    taken |= set(sized)

    for label, key in (("electrical repair", "electrical"), ("setup repair", "setup buffers")):
        repair = [n for n in cells if n not in taken and n in groups[key] and is_repeater(design.master(n))]
        count, saving = downsize_saving(design, library, repair)
        rows.append((label, f"repair buffers: {count} of {len(repair)} smaller", saving, "upper bound, setup unchecked"))
        taken |= set(repair)

    rows.append(("clock tree", "not counted, resized only with the clock check", 0.0, ""))
    rows.append(("spares", "kept", 0.0, ""))
    rows.append(("synthesis", "not counted, to be measured", 0.0, ""))
    note = f"{len(ties)} tie cells tie {sum(per_tie)} pins, {min(per_tie, default=0)} to {max(per_tie, default=0)} a tie."
    return rows, note


# REPORT
def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(w) for item, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="flow folder of the build read")
    parser.add_argument("--dumps", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--fast-liberty", required=True)
    args = parser.parse_args()
    read_limits(args.config, args.sdc, args.setup, args.wire_rc)

    designs = {stage: Design(os.path.join(args.dumps, f"{stage}.tsv")) for stage in STAGES}
    logs = os.path.join(args.flow, "logs")
    placement = pnr_log.placement_figures(os.path.join(logs, "place_global.log"))
    repair = pnr_log.repair_figures(os.path.join(logs, "repair.log"))[0]
    post_route = pnr_log.routed_figures(os.path.join(logs, "timing_eco.log"))
    library = Library(args.liberty.split())
    fast = Library(args.fast_liberty.split())

    # SYNTHESIS AND SCAN
    floorplan = designs["1_floorplan"]
    synthesized = synthesized_cells(os.path.join(args.flow, "synth", "tcr.v"), floorplan.masters)
    cells = [name for name, master in synthesized.items() if not master.startswith("RM_")]
    ledger = Ledger()
    ledger.add("synthesis", "synthesis", "synthesized netlist", f"{len(cells)}", sum(floorplan.masters[synthesized[n]][0] for n in cells))
    placed = {name.replace("\\", ""): name for name in floorplan.cells()}
    changed = [key for key in placed if key in synthesized and synthesized[key] != floorplan.master(placed[key])]
    swapped = [key for key in changed if floorplan.master(placed[key]) in SCAN_FLOPS]
    for cause, change, keys in (("scan", "flops swapped to scan flops", swapped),
                                ("other", "cells changed", [key for key in changed if key not in swapped])):
        ledger.add("floorplan", cause, change, f"{len(keys)}",
                   sum(floorplan.area(placed[key]) - floorplan.masters[synthesized[key]][0] for key in keys))
    ledger.added("floorplan", "other", "cells added", floorplan, [placed[key] for key in placed if key not in synthesized])
    gone = [key for key in cells if key not in placed]
    ledger.add("floorplan", "other", "cells removed", f"-{len(gone)}", -sum(floorplan.masters[synthesized[key]][0] for key in gone))

    # STAGES
    groups = defaultdict(set)
    notes = []
    for stage_groups, stage_notes in (
            placement_stage(ledger, floorplan, designs["2_place_global"], library, placement),
            unchanged_stage(ledger, designs["2_place_global"], designs["3_place_detail"], "detailed placement"),
            clock_tree_stage(ledger, designs["3_place_detail"], designs["4_cts"]),
            repair_stage(ledger, designs["4_cts"], designs["5_repair"], repair, "repair"),
            unchanged_stage(ledger, designs["5_repair"], designs["6_route"], "routing"),
            repair_stage(ledger, designs["6_route"], designs["7_timing_eco"], post_route, "post-route repair", post_route=True),
            unchanged_stage(ledger, designs["7_timing_eco"], designs["8_fill"], "fill")):
        for key, names in stage_groups.items():
            groups[key] |= names
        notes += stage_notes
    notes += rebuild_note(os.path.join(logs, "place_global.log"), designs["2_place_global"])

    final = designs["8_fill"]
    total = ledger.total()
    by_cause = defaultdict(float)
    for row in ledger.rows:
        by_cause[row[1]] += row[4]
    first_master = {}
    for stage in STAGES:
        for name in designs[stage].cells():
            first_master.setdefault(name, designs[stage].master(name))
    gives, tie_note = most_it_can_give(designs["7_timing_eco"], library, fast, first_master, groups)
    most = sum(row[2] for row in gives)
    allowed = LIMITS["utilization"] / 100 * final.core_area - final.macro_area()
    excess = final.cell_area() - allowed

    # WRITE
    lines = [f"Standard-cell area of {os.path.abspath(args.flow)}, fill and decap aside, by stage and cause.", ""]
    lines += table(["Stage", "Cause", "Change", "Cells", "um2"],
                   [(s, c, d, n, f"{a:.1f}" if s == "synthesis" else f"{a:+.1f}") for s, c, d, n, a in ledger.rows])
    lines += ["", f"The rows add up to {total:.2f} um2, and the routed block holds {final.cell_area():.2f} um2.", ""]
    lines += table(["Cause", "um2"], [(cause, f"{area:.1f}") for cause, area in sorted(by_cause.items(), key=lambda i: -i[1])])
    lines += [""] + notes + [tie_note, ""]
    lines += table(["Cause", "Most it can give", "um2", "Basis"], [(c, d, f"{a:.0f}", b) for c, d, a, b in gives])
    lines += ["", f"Together {most:.0f} um2. At {LIMITS['utilization']}% the cells may take {allowed:.0f} um2, so"
              + (f" {excess:.0f} um2 must come out." if excess > 0 else f" {-excess:.0f} um2 are to spare.")]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {args.report}")

    if abs(total - final.cell_area()) > SUM_TOLERANCE:
        print(f"FAIL area sum: the rows add up to {total:.2f} um2, the routed block holds {final.cell_area():.2f} um2")
        return 1
    print(f"PASS area sum: the rows add up to {total:.2f} um2, the routed block holds {final.cell_area():.2f} um2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, pnr_log.LogError) as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
