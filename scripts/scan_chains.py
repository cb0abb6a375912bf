#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate netlist.")
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--args-out", help="write the chain lengths as plusargs for the shift testbench")
parser.add_argument("--order-out", help="write each chain's flops from scan_in to scan_out")
parser.add_argument("--base", help="netlist of the base, for a revision whose ECO stitched new flops into its chains")
options = parser.parse_args()

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|[(){}\[\].,;:=]")

# PARSE
# Only single-bit connections are kept. The concatenations on the SRAM pins never lie on a chain.
def net_name(tokens):
    if not tokens or tokens[0] in "{":
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        name += f"[{tokens[2]}]"
    elif len(tokens) != 1:
        return None
    return name


def trace(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL scan_chains cannot read {path}: {error.strerror}")
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    statement = []
    for token in TOKEN.findall(body):
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if len(words) < 3 or words[0] in ("input", "output", "wire", "assign", "endmodule") or words[2] != "(":
            continue
        cell, instance = words[0], words[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth, start = 1, index + 3
            index = start
            while depth:
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                index += 1
            pins[pin] = net_name(words[start:index - 1])
            if words[index] == ",":
                index += 1
        cells[instance] = (cell, pins)

    for instance, (cell, pins) in cells.items():
        for pin in ("Q", "Q_N", "X", "Y"):
            if pins.get(pin):
                drivers[pins[pin]] = (instance, pin)

    flops = {name for name, (cell, pins) in cells.items() if SCAN_FLOP.match(cell)}
    if not flops:
        sys.exit(f"FAIL scan_chains no scan flop in {path}")

    # TRACE
    # Each chain is walked back from its scan_out bit through buffers, inverters and flops (Q to SCD).
    failures = []
    chains = []
    owner = {}
    for chain in range(options.chains):
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        order, parity, broken, seen = [], 0, None, set()
        while net != start:
            if net is None or net in seen or re.match(r"\d+'", net):
                broken = "a loop" if net in seen else f"a tie to {net}" if net else "a bus"
                break
            seen.add(net)
            if net not in drivers:
                broken = f"undriven net {net}"
                break
            instance, pin = drivers[net]
            cell, pins = cells[instance]
            if instance in flops and pin in ("Q", "Q_N"):
                order.append(instance)
                parity ^= pin == "Q_N"
                net = pins.get("SCD")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                parity ^= bool(INVERTER.match(cell))
                net = pins.get("A")
            else:
                broken = f"{cell} {instance}"
                break
        order.reverse()
        if broken:
            failures.append(f"chain {chain} is broken at {broken}, after {len(order)} flops from scan_out")
        for flop in order:
            if flop in owner:
                failures.append(f"flop {flop} lies on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        chains.append((chain, None if broken else len(order), parity, order))
    return flops, chains, owner, failures


flops, chains, owner, failures = trace(options.netlist)

# RULES
# The flops are split into chains of equal length, as the stitching does.
total = len(flops)
lengths = [length for _, length, _, _ in chains if length is not None]
missing = sorted(flops - owner.keys())
if missing:
    failures.append(f"scan flops on no chain: {len(missing)}, first {missing[0]}")

# A revision keeps the base's chains and inserts its new flops where they were placed, so each
# chain must hold the base chain's flops in the base order, and the lengths rule counts base
# flops only: the chain that took an ECO flop may be one longer than the others.
added = set()
base_lengths = {}
if options.base:
    base_flops, base_chains, _, base_failures = trace(options.base)
    failures += [f"base: {failure}" for failure in base_failures]
    added = flops - base_flops
    for name in sorted(base_flops - flops):
        failures.append(f"base flop {name} is not in the revision")
    for (chain, length, _, order), (_, base_length, _, base_order) in zip(chains, base_chains):
        base_lengths[chain] = base_length
        if length is None or base_length is None:
            continue
        kept = [flop for flop in order if flop not in added]
        if kept != base_order:
            first = next((index for index, (a, b) in enumerate(zip(kept, base_order)) if a != b), min(len(kept), len(base_order)))
            failures.append(f"chain {chain} does not keep the base order from flop {first} on")
counted = [length - sum(flop in added for flop in order) for _, length, _, order in chains if length is not None]
if counted and max(counted) - min(counted) > 1:
    failures.append(f"chain lengths differ by {max(counted) - min(counted)}" + (" without the added flops" if added else ""))

for chain, length, parity, order in chains:
    shown = "broken" if length is None else length
    extra = [flop for flop in order if flop in added]
    note = f" base {base_lengths.get(chain)}, added {' '.join(extra) or 'none'}" if options.base else ""
    print(f"chain {chain} length {shown} inverted {parity}" + (f" last {order[-1]}" if order else "") + note)
for failure in failures:
    print(f"FAIL {failure}")
print(f"FIGURE scan_chains {len(lengths)}")
print(f"FIGURE scan_flops {total}")
print(f"FIGURE scan_flops_on_chains {len(owner)}")
if options.base:
    print(f"FIGURE scan_flops_added {len(added)}")
if lengths:
    print(f"FIGURE scan_chain_length_min {min(lengths)}")
    print(f"FIGURE scan_chain_length_max {max(lengths)}")

if options.args_out:
    words = [f"+chains={options.chains}", f"+flops={total}"]
    for chain, length, parity, _ in chains:
        words += [f"+length{chain}={length or 0}", f"+inverted{chain}={parity}"]
    open(options.args_out, "w").write("\n".join(words) + "\n")
if options.order_out:
    with open(options.order_out, "w") as out:
        for chain, _, _, order in chains:
            out.writelines(f"{chain} {position} {flop}\n" for position, flop in enumerate(order))

print(f"{'FAIL' if failures else 'PASS'} scan chain trace: {len(lengths)} of {options.chains} chains whole, "
      f"{len(owner)} of {total} scan flops on them")
sys.exit(1 if failures else 0)
