#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CLOCK_HZ = 135e6
FLOP = re.compile(r"^sg13g2_sdf")
GATE = re.compile(r"^sg13g2_slgcp")
MUX = re.compile(r"^sg13g2_mux2")
MACRO = re.compile(r"^RM_IHPSG13")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def read_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, connections)
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            key = match.group(1).replace("\\", "")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[5]))
    return power


def group_of(name):
    stem = name.split("$")[0]
    stem = re.sub(r"(\[\d+\])+$", "", stem.rstrip())
    return stem


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else "top"


def main():
    netlist, folder = sys.argv[1], sys.argv[2]
    top_groups = int(sys.argv[sys.argv.index("--groups") + 1]) if "--groups" in sys.argv else 60
    instances = read_netlist(netlist)
    activity = read_activity(f"{folder}/activity/activity.tcl")
    power = read_power(f"{folder}/power/instances.tsv")
    if not instances or not activity or not power:
        sys.exit("power_groups: an input is empty")
    missing = [name for name, (cell, _) in power.items() if name not in instances and not cell.startswith("sg13g2_fill")]
    if missing:
        sys.exit(f"power_groups: {len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Q", "Y", "X", "GCLK", "Q_N", "COUT", "S") and not MACRO.match(cell):
                drivers[net] = (name, pin)

    def gated(net):
        """Whether a clock net lies below a clock gate, through buffers."""
        for _ in range(40):
            driver = drivers.get(net)
            if driver is None:
                return False
            cell, pins = instances[driver[0]]
            if GATE.match(cell):
                return True
            if not BUFFER.match(cell):
                return False
            net = pins.get("A", "")
        return False

    # KINDS AND UNITS
    clock_nets = set()
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell) or GATE.match(cell) or MACRO.match(cell):
            for pin in ("CLK", "A_CLK", "B_CLK"):
                if pin in pins:
                    clock_nets.add(pins[pin])
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        driver = drivers.get(net)
        if driver is None:
            continue
        cell, pins = instances[driver[0]]
        source = pins.get("A") or pins.get("CLK")
        if (BUFFER.match(cell) or GATE.match(cell)) and source and source not in clock_nets:
            clock_nets.add(source)
            frontier.append(source)
    clock_cells = {driver[0] for net in clock_nets for driver in [drivers.get(net)] if driver}

    kinds = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    for name, (cell, watts) in power.items():
        if FLOP.match(cell):
            kind = "registers"
        elif name in clock_cells or GATE.match(cell):
            kind = "clock network"
        elif MACRO.match(cell):
            kind = "SRAMs"
        else:
            kind = "other logic"
        kinds[kind] += watts
        units[unit_of(name)][kind] += watts
    total = sum(kinds.values())

    # REGISTER GROUPS
    groups = defaultdict(lambda: {"bits": 0, "enable_flops": 0, "gated": 0, "power": 0.0, "mux": 0.0,
                                  "duty": [], "toggle": 0.0})
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        group = groups[group_of(name)]
        group["bits"] += 1
        group["power"] += power.get(name, ("", 0.0))[1]
        if gated(pins.get("CLK", "")):
            group["gated"] += 1
        q = pins.get("Q", "")
        group["toggle"] += activity.get(f"{name}.Q", (0.0, 0.0))[0] / CLOCK_HZ
        if "$_DFFE_" not in name and "$_SDFFE_" not in name and "$_SDFFCE_" not in name:
            continue
        group["enable_flops"] += 1
        driver = drivers.get(pins.get("D", ""))
        if driver is None:
            continue
        mux_cell, mux_pins = instances[driver[0]]
        if not MUX.match(mux_cell):
            continue
        select = activity.get(f"{driver[0]}.S")
        if select is None:
            continue
        if mux_pins.get("A0") == q:
            group["duty"].append(select[1])
        elif mux_pins.get("A1") == q:
            group["duty"].append(1.0 - select[1])
        else:
            continue
        group["mux"] += power.get(driver[0], ("", 0.0))[1]

    print(f"TOTAL {total * 1e3:.2f} mW")
    print("\nKIND\tmW")
    for kind in ("registers", "clock network", "SRAMs", "other logic"):
        print(f"{kind}\t{kinds[kind] * 1e3:.2f}")
    print("\nUNIT\tregisters\tclock\tSRAMs\tother\ttotal mW")
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        row = units[unit]
        print(f"{unit}\t{row['registers'] * 1e3:.2f}\t{row['clock network'] * 1e3:.2f}\t{row['SRAMs'] * 1e3:.2f}"
              f"\t{row['other logic'] * 1e3:.2f}\t{sum(row.values()) * 1e3:.2f}")

    flops = sum(group["bits"] for group in groups.values())
    enable_flops = sum(group["enable_flops"] for group in groups.values())
    gated_flops = sum(group["gated"] for group in groups.values())
    gates = sum(1 for cell, _ in instances.values() if GATE.match(cell))
    print(f"\nregisters {flops}, enable flops {enable_flops}, behind a gate {gated_flops}, clock gates {gates}")

    print("\nGROUP\tbits\tenable\tgated\tload duty\tQ toggles/cycle\tflops mW\tmux mW")
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["power"] + item[1]["mux"]))
    for name, group in ranked[:top_groups]:
        duty = f"{sum(group['duty']) / len(group['duty']):.3f}" if group["duty"] else "-"
        print(f"{name}\t{group['bits']}\t{group['enable_flops']}\t{group['gated']}\t{duty}"
              f"\t{group['toggle'] / max(group['bits'], 1):.3f}\t{group['power'] * 1e3:.3f}\t{group['mux'] * 1e3:.3f}")

    print("\nCLOCK GATES")
    print("gate\tenable duty\tregisters\tregister mW")
    behind = defaultdict(lambda: [0, 0.0])
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK", "")
        for _ in range(40):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_cell, driver_pins = instances[driver[0]]
            if GATE.match(driver_cell):
                behind[driver[0]][0] += 1
                behind[driver[0]][1] += power.get(name, ("", 0.0))[1]
                break
            if not BUFFER.match(driver_cell):
                break
            net = driver_pins.get("A", "")
    for name, (cell, pins) in sorted(instances.items()):
        if not GATE.match(cell):
            continue
        enable = activity.get(f"{name}.GATE")
        duty = f"{enable[1]:.3f}" if enable else "-"
        print(f"{name}\t{duty}\t{behind[name][0]}\t{behind[name][1] * 1e3:.3f}")

    # A leaf buffer's power is shared out evenly over its sinks.
    leaf_share = {}
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        driver = drivers.get(pins.get("CLK", ""))
        if driver is None:
            continue
        leaf_share[name] = driver[0]
    leaf_sinks = defaultdict(int)
    for leaf in leaf_share.values():
        leaf_sinks[leaf] += 1

    print("\nUNIT ENABLE GROUPS (8 bits or more, not behind a gate)")
    print("unit\tgroups\tbits\tflops mW\tleaf clock mW")
    per_unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        group = groups[group_of(name)]
        if group["enable_flops"] < 8 or group["gated"] or "$_DFFE_" not in name:
            continue
        row = per_unit[unit_of(name)]
        row[1] += 1
        row[2] += power.get(name, ("", 0.0))[1]
        leaf = leaf_share.get(name)
        if leaf:
            row[3] += power.get(leaf, ("", 0.0))[1] / leaf_sinks[leaf]
    for name, group in groups.items():
        if group["enable_flops"] >= 8 and not group["gated"]:
            per_unit[unit_of(name)][0] += 1
    for unit, row in sorted(per_unit.items(), key=lambda item: -item[1][2]):
        print(f"{unit}\t{row[0]}\t{row[1]}\t{row[2] * 1e3:.2f}\t{row[3] * 1e3:.2f}")


if __name__ == "__main__":
    main()
