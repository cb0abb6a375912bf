#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain cut or one flop bypassed.")
parser.add_argument("netlist")
parser.add_argument("order", help="chain order as written by scan_chains.py --order-out")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100)
parser.add_argument("--fault", choices=("cut", "bypass"), required=True)
options = parser.parse_args()

order = {}
for line in open(options.order):
    chain, position, flop = line.split()
    order[(int(chain), int(position))] = flop
flop = order.get((options.chain, options.position))
before = order.get((options.chain, options.position - 1))
if flop is None or before is None:
    sys.exit(f"scan_fault: chain {options.chain} has no flop at {options.position}")

text = open(options.netlist).read()


def scan_data_pin(name):
    start = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if start is None:
        sys.exit(f"scan_fault: no instance {name}")
    pin = re.compile(r"\.SCD\(([^)]*)\)").search(text, start.end(), text.index(";", start.end()))
    if pin is None:
        sys.exit(f"scan_fault: {name} has no SCD pin")
    return pin


# A cut ties the flop's scan input low; a bypass feeds it from the net ahead of its predecessor,
# so the chain stays whole but one flop shorter.
pin = scan_data_pin(flop)
source = "1'b0" if options.fault == "cut" else scan_data_pin(before).group(1)
open(options.output, "w").write(text[:pin.start(1)] + source + text[pin.end(1):])
print(f"scan_fault: {options.fault} at chain {options.chain} flop {options.position} ({flop}), SCD from {source.strip()}")
