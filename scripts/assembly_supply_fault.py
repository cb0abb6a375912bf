#!/usr/bin/env python3
"""Writes a faulty copy of the routed assembly DEF for the supply check's fault run: the vias on
one TopMetal1 strap of the upper instance are moved from its net to the other supply net
(wrong-net), or removed (unfed). Usage: assembly_supply_fault.py DEF wrong-net|unfed NET OTHER OUT"""
import re
import sys

def_path, mode, net, other, out_path = sys.argv[1:6]
text = open(def_path).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die or mode not in ("wrong-net", "unfed"):
    sys.exit(f"assembly supply fault: no DIEAREA in {def_path}, or unknown mode {mode}")
middle = (int(die.group(2)) + int(die.group(4))) // 2

start = text.index("\nSPECIALNETS")
end = text.index("\nEND SPECIALNETS")
entries = re.split(r"(?=\n    - )", text[start:end])
via_line = re.compile(r"^\s+(?:\+ ROUTED|NEW) \S+ \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\S+)( ;)?$")


def entry_of(name):
    for index, entry in enumerate(entries):
        if entry.startswith(f"\n    - {name} "):
            return index
    sys.exit(f"assembly supply fault: no special net {name} in {def_path}")


source = entry_of(net)
lines = entries[source].split("\n")
vias = [(index, via_line.match(line)) for index, line in enumerate(lines)]
vias = [(index, match) for index, match in vias if match and int(match.group(2)) > middle]
if not vias:
    sys.exit(f"assembly supply fault: {net} has no via above y {middle}")
strap_x = vias[0][1].group(1)
moved = [(index, match) for index, match in vias if match.group(1) == strap_x]
if moved[0][0] == 1:
    sys.exit("assembly supply fault: the first wire of the net would move")

# The entry's closing semicolon stays on its last line.
closing = lines[-1].endswith(" ;")
kept = [line for index, line in enumerate(lines) if index not in {index for index, _ in moved}]
if closing and not kept[-1].endswith(" ;"):
    kept[-1] += " ;"
entries[source] = "\n".join(kept)
if mode == "wrong-net":
    target = entry_of(other)
    target_lines = entries[target].split("\n")
    target_lines[-1] = target_lines[-1].removesuffix(" ;")
    for _, match in moved:
        target_lines.append(f"      NEW TopMetal1 0 + SHAPE STRIPE ( {match.group(1)} {match.group(2)} ) {match.group(3)}")
    target_lines[-1] += " ;"
    entries[target] = "\n".join(target_lines)

with open(out_path, "w") as out:
    out.write(text[:start] + "".join(entries) + text[end:])
action = f"moved to {other}" if mode == "wrong-net" else "removed"
print(f"assembly supply fault: {len(moved)} {net} vias at x {int(strap_x) / 1000:.3f} um above y {middle / 1000:.3f} um {action}")
