#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--shift-ps", type=float, required=True)
parser.add_argument("source")
parser.add_argument("out")
args = parser.parse_args()

# The timer reads the earlier of an output's two clock-to-output groups as its early arrival and
# the later one as its late arrival, so the early arrival moves only if both groups move.
text = open(args.source).read()
shifted = 0


def shift_values(match):
    global shifted
    shifted += 1
    values = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                    lambda number: f"{float(number.group(0)) + args.shift_ps / 1000:.5f}", match.group(2))
    return match.group(1) + values + match.group(3)


def shift_group(match):
    group = match.group(0)
    if not re.search(r"timing_type : (rising|falling)_edge;", group):
        return group
    return re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\n values\()(.*?)(\);)", shift_values, group, flags=re.S)


text = re.sub(r"timing\(\) \{.*?\n      \}", shift_group, text, flags=re.S)
if not shifted:
    print(f"FAIL views shift: no clock-to-output table in {args.source}")
    sys.exit(1)
with open(args.out, "w") as out:
    out.write(text)
print(f"shifted {shifted} clock-to-output tables by {args.shift_ps} ps")
