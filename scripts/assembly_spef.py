#!/usr/bin/env python3
"""Writes one corner's copy of the chip's nominal SPEF as the block's hand-off does: every
capacitance scaled in *C_UNIT, and a header line that forbids scaling it again.
Usage: assembly_spef.py NOMINAL CORNER SCALE OUT"""
import re
import sys

nominal_path, corner, scale, out_path = sys.argv[1:5]
lines = open(nominal_path).read().split("\n")
if not lines[0].startswith("*SPEF"):
    sys.exit(f"FAIL assembly spef: {nominal_path} does not begin with *SPEF")
units = [index for index, line in enumerate(lines) if line.startswith("*C_UNIT ")]
if len(units) != 1:
    sys.exit(f"FAIL assembly spef: {len(units)} *C_UNIT lines in {nominal_path}")
match = re.fullmatch(r"\*C_UNIT (\S+) (\S+)", lines[units[0]].strip())
if not match:
    sys.exit(f"FAIL assembly spef: cannot read '{lines[units[0]]}'")
value = float(match.group(1)) * float(scale)
unit = f"*C_UNIT {value:g} {match.group(2)}"
lines[units[0]] = unit
name = "typical" if corner == "typ" else corner
lines.insert(1, f"// Scaled for the {name} corner as sign-off times it: every capacitance is {scale} times the nominal "
                "extraction (in *C_UNIT). Must not be scaled again.")
with open(out_path, "w") as out:
    out.write("\n".join(lines))
nets = sum(1 for line in lines if line.startswith("*D_NET"))
print(f"assembly spef: {corner} {unit}, {nets} nets, {scale} of nominal")
