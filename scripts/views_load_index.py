#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

ARCS = ("late rise", "late fall", "early rise", "early fall")


def fail(message):
    print(f"FAIL views index: {message}")
    sys.exit(1)


def chord_error(x, y, first, last):
    span = x[first:last + 1]
    chord = y[:, [first]] + (y[:, [last]] - y[:, [first]]) * (span - x[first]) / (x[last] - x[first])
    return numpy.abs(chord - y[:, first:last + 1]).max()


def select(x, y, tolerance):
    """Fewest points of x, first and last kept, whose chords stay within the tolerance of y."""
    chosen = [0]
    while chosen[-1] < len(x) - 1:
        end = chosen[-1] + 1
        while end + 1 < len(x) and chord_error(x, y, chosen[-1], end + 1) <= tolerance:
            end += 1
        chosen.append(end)
    return chosen


def interpolate(index, values, x):
    at = numpy.clip(numpy.searchsorted(index, x, side="right") - 1, 0, len(index) - 2)
    return values[..., at] + (values[..., at + 1] - values[..., at]) * (x - index[at]) / (index[at + 1] - index[at])


def bilinear(slews, loads, table, slew, load):
    table = numpy.asarray(table)
    row = interpolate(numpy.asarray(slews), table.T, slew)
    return interpolate(numpy.asarray(loads), row, load)


def numbers(text):
    return [float(value) for value in text.split(",")]


# SWEEP
parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--sweep", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tolerance-ps", type=float, default=0.3)
parser.add_argument("--dense-to", type=float, default=0.5)
args = parser.parse_args()
tolerance = args.tolerance_ps / 1000

sweep = {}
with open(args.sweep) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.rstrip("\n").split("\t")
        try:
            slew, load, port = float(fields[0]), float(fields[1]), fields[2]
            arrivals = [float(value) for value in fields[3:7]]
        except (ValueError, IndexError):
            fail(f"unparsed line {number} of {args.sweep}: {line.strip()}")
        if len(fields) != 7 or any(abs(value) > 1e9 for value in arrivals):
            fail(f"line {number} of {args.sweep} has no four arrivals: {line.strip()}")
        sweep.setdefault(port, {})[(slew, load)] = arrivals
if not sweep:
    fail(f"{args.sweep} is empty")

# MODEL
text = open(args.model).read()
templates = {}
for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
    templates[name] = {key: numbers(value) for key, value in re.findall(r"(index_\d)\(\"([^\"]*)\"\)", body)}
pins = list(re.finditer(r'(?m)^    pin\("([^"]+)"\) \{\n      direction : output;.*?\n    \}\n', text, re.S))
if {match.group(1) for match in pins} != set(sweep):
    fail(f"the model's outputs and the swept outputs differ: {sorted({m.group(1) for m in pins} ^ set(sweep))}")

# INDEX
# The clock transition index is chosen first, on every swept load, and the load index then on
# every swept transition up to the dense limit. Beyond it the writer's transitions are kept,
# since no chip clock or data edge is that slow.
table = re.compile(r"(cell_rise|cell_fall)\((\w+)\) \{\n values\((.*?)\);\n        \}", re.S)
new_templates = {}
replacements = []
writer_at_index = []
writer_error = {arc: [] for arc in ARCS}
residual = {arc: [] for arc in ARCS}
points = []
for pin in pins:
    port = pin.group(1)
    groups = re.findall(r"timing\(\) \{.*?\n      \}", pin.group(0), re.S)
    if len(groups) != 2 or sum("sdf_cond" in group for group in groups) != 1:
        fail(f"{port} has {len(groups)} timing groups, not one early (sdf_cond) and one late")
    writer = {}
    for group in groups:
        side = "early" if "sdf_cond" in group else "late"
        for kind, template, values in table.findall(group):
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
            writer[f"{side} {kind[5:]}"] = (templates[template]["index_1"], templates[template]["index_2"], rows)
    if set(writer) != set(ARCS):
        fail(f"{port} lacks a table: {sorted(set(ARCS) - set(writer))}")
    own = writer["late rise"][1][0]
    largest = writer["late rise"][1][-1]

    slews = sorted({slew for slew, _ in sweep[port]})
    loads = sorted({load for _, load in sweep[port]})
    if loads[-1] + own < largest - 1e-9:
        fail(f"{port} is swept to {loads[-1]} pF, short of its largest load {largest - own:.6f} pF")
    grid = numpy.array([[sweep[port][(slew, load)] for load in loads] for slew in slews]).transpose(2, 0, 1)
    capacitance = numpy.array(loads) + own
    inside = capacitance < largest - 1e-9
    end = interpolate(capacitance, grid, largest)
    capacitance = numpy.append(capacitance[inside], largest)
    grid = numpy.concatenate([grid[:, :, inside], end[:, :, None]], axis=2)

    slews = numpy.array(slews)
    dense = slews <= args.dense_to + 1e-9
    across = grid[:, dense, :].transpose(0, 2, 1).reshape(-1, dense.sum())
    slew_index = select(slews[dense], across, tolerance) + list(numpy.flatnonzero(~dense))
    along = grid[:, dense, :].reshape(-1, len(capacitance))
    load_index = select(capacitance, along, tolerance)
    chosen_slews = [float(slews[at]) for at in slew_index]
    chosen_loads = [float(capacitance[at]) for at in load_index]
    values = grid[:, slew_index, :][:, :, load_index]
    points.append(len(chosen_loads))

    for number, arc in enumerate(ARCS):
        index_1, index_2, rows = writer[arc]
        for slew, row in zip(index_1, rows):
            if slew in slews[dense]:
                measured = interpolate(capacitance, grid[number, list(slews).index(slew)], numpy.array(index_2))
                writer_at_index.append((arc, port, 1000 * (numpy.array(row) - measured)))
        for at in numpy.flatnonzero(dense):
            writer_error[arc].append(1000 * (bilinear(index_1, index_2, rows, slews[at], capacitance) - grid[number, at]))
            residual[arc].append(1000 * (bilinear(chosen_slews, chosen_loads, values[number], slews[at], capacitance)
                                         - grid[number, at]))

    key = (tuple(chosen_slews), tuple(chosen_loads))
    name = new_templates.setdefault(key, f"clock_to_output_{len(new_templates) + 1}")

    def rebuilt(match, side):
        arc = f"{side} {match.group(1)[5:]}"
        rows = ",\\\n".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in values[ARCS.index(arc)])
        return f"{match.group(1)}({name}) {{\n values({rows});\n        }}"

    body = pin.group(0)
    for group in groups:
        side = "early" if "sdf_cond" in group else "late"
        body = body.replace(group, table.sub(lambda match: rebuilt(match, side), group))
    replacements.append((pin.start(), pin.end(), body))

# LIBERTY
last_template = list(re.finditer(r"\n  lu_table_template\(\w+\) \{.*?\n  \}", text, re.S))[-1].end()
declared = "".join(
    f"\n  lu_table_template({name}) {{\n    variable_1 : input_net_transition;\n"
    f"    variable_2 : total_output_net_capacitance;\n"
    f"    index_1(\"{','.join(f'{value:g}' for value in transitions)}\");\n"
    f"    index_2(\"{','.join(f'{value:g}' for value in capacitances)}\");\n  }}"
    for (transitions, capacitances), name in new_templates.items())
pieces = [text[:last_template], declared]
cursor = last_template
for start, stop, body in replacements:
    pieces += [text[cursor:start], body]
    cursor = stop
pieces.append(text[cursor:])
with open(args.out, "w") as out:
    out.write("".join(pieces))

# SUMMARY
def span(errors):
    joined = numpy.concatenate([numpy.ravel(error) for error in errors])
    return joined.min(), joined.max()


worst_at_index = max(abs(error).max() for arc, port, error in writer_at_index if arc.startswith("early"))
late_offset = span([error for arc, port, error in writer_at_index if arc.startswith("late")])
print(f"writer's early tables at their own index points: within {worst_at_index:.2f} ps of the sweep")
print(f"writer's late tables at their own index points: {late_offset[0]:+.2f} to {late_offset[1]:+.2f} ps")
for arc in ARCS:
    low, high = span(writer_error[arc])
    print(f"writer's {arc} tables between their index points: {low:+.2f} to {high:+.2f} ps")
for arc in ARCS:
    low, high = span(residual[arc])
    print(f"rebuilt {arc} tables between their index points: {low:+.2f} to {high:+.2f} ps")
print(f"rebuilt {len(replacements)} outputs on {len(new_templates)} templates, {min(points)} to {max(points)} load points"
      f" (tolerance {args.tolerance_ps} ps on each axis)")
worst = max(abs(value) for arc in ARCS for value in span(residual[arc]))
if worst > 2 * args.tolerance_ps + 0.01:
    fail(f"the rebuilt tables read {worst:.2f} ps off the sweep")
