#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--extra-ff", type=float, required=True)
parser.add_argument("source")
parser.add_argument("out")
args = parser.parse_args()

# A pin's own attributes stand before its first timing group. Every capacitance figure of a
# clock pin there is raised, the ranges included, so that the timer reads the heavier pin on
# both edges.
capacitance = re.compile(r"^(\s*(?:rise_|fall_)?capacitance(?:_range)?\s*[:(])([^;]*;)")
number = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?")
lines = []
pin = None
clock = False
raised = {}
for line in open(args.source):
    header = re.match(r'\s*pin\("([^"]+)"\)', line)
    if header:
        pin = header.group(1)
        clock = False
    elif pin is not None and "timing()" in line:
        pin = None
    elif pin is not None and re.match(r"\s*clock\s*:\s*true\s*;", line):
        clock = True
    elif pin is not None and clock:
        match = capacitance.match(line)
        if match:
            values = number.sub(lambda value: f"{float(value.group(0)) + args.extra_ff / 1000:.6f}", match.group(2))
            line = match.group(1) + values + line[match.end():]
            raised[pin] = raised.get(pin, 0) + 1
    lines.append(line)

if not raised:
    print(f"FAIL views clock load: no clock pin capacitance in {args.source}")
    sys.exit(1)
with open(args.out, "w") as out:
    out.writelines(lines)
for pin, count in raised.items():
    print(f"raised {count} capacitance figures of clock pin {pin} by {args.extra_ff} fF")
