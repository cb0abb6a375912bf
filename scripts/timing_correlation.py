#!/usr/bin/env python3
"""Compare the flow's worst endpoints with sign-off's slack on the same routed block.

The flow's final stage writes the worst endpoints of each mode (setup at the slow corner, hold
at the fast corner) as tab-separated rows, and in the same form every output port, whose budget
the flow times apart from sign-off's timer. Sign-off keeps the slack of every endpoint in the
sta.tsv of each mode and corner, and the worst paths in setup.rpt and hold.rpt, which must agree
with it. The check fails where the two differ by more than the limit, where sign-off's own worst
endpoints are missing from the flow's list although they would belong there, where the sign-off
run timed another layout, and where a report, a section or a line cannot be read.
"""

import argparse
import glob
import hashlib
import json
import os
import re
import sys

FLOW_COLUMNS = ["mode", "corner", "check", "role", "slack_ns", "endpoint", "startpoint"]
SIDES = {"setup": ("max", "slow", "setup.rpt"), "hold": ("min", "fast", "hold.rpt")}
REPORT_AGREEMENT = 0.0006  # ns, the path reports carry four decimals


class Unreadable(Exception):
    pass


def read_flow(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no flow report {path}")
    sections = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != FLOW_COLUMNS:
            raise Unreadable(f"{path}:1: header is not {' '.join(FLOW_COLUMNS)}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FLOW_COLUMNS):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(FLOW_COLUMNS)}")
            mode, corner, check, role, slack, endpoint, startpoint = fields
            if check not in SIDES or corner != SIDES[check][1]:
                raise Unreadable(f"{path}:{number}: check {check} at corner {corner}")
            try:
                value = float(slack)
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {slack!r}")
            sections.setdefault((mode, check), []).append((endpoint, value, startpoint, role))
    if not sections:
        raise Unreadable(f"{path}: no rows")
    return sections


def corner_folder(signoff, mode, corner):
    found = glob.glob(os.path.join(signoff, "timing", mode, f"{corner}_*"))
    if len(found) != 1:
        raise Unreadable(f"{len(found)} sign-off folders for mode {mode} at the {corner} corner in {signoff}/timing")
    return found[0]


def read_slacks(path, side):
    """Sign-off's worst slack of every endpoint on one side, from its facts file."""
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off slack list {path}")
    slacks = {}
    worst = None
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                if len(fields) != 7:
                    raise Unreadable(f"{path}:{number}: slack row with {len(fields)} fields")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack {fields[4]!r}")
                pin = fields[5]
                slacks[pin] = min(value, slacks.get(pin, value))
            elif fields[0] == "worst" and fields[1] == side:
                worst = float(fields[2])
    if not slacks or worst is None:
        raise Unreadable(f"{path}: no {side} slacks or no worst {side} slack")
    if abs(min(slacks.values()) - worst) > 1e-6:
        raise Unreadable(f"{path}: worst {side} slack {worst} is not the least endpoint slack")
    return slacks


ROW_PATTERNS = [
    re.compile(r"^(Startpoint|Endpoint): \S+"),
    re.compile(r"^(Path Group|Path Type|Mode|Corner): "),
    re.compile(r"^\s+\(.*\)$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^-+$"),
    re.compile(r"^$"),
]
NUMBERS = re.compile(r"^\s*(-?\d+(\.\d+)?\s+)+(\S.*)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def read_paths(path):
    """Endpoint pin and slack of every path in a sign-off path report."""
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off path report {path}")
    paths = []
    last_pin = None
    endpoint_pin = None
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            line = line.rstrip("\n")
            match = SLACK.match(line)
            if match:
                if endpoint_pin is None:
                    raise Unreadable(f"{path}:{number}: slack before a data arrival time")
                paths.append((endpoint_pin, float(match.group(1))))
                endpoint_pin = None
                last_pin = None
                continue
            if any(pattern.match(line) for pattern in ROW_PATTERNS):
                continue
            match = NUMBERS.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot read {line!r}")
            text = match.group(3)
            if text == "data arrival time":
                if endpoint_pin is None:
                    endpoint_pin = last_pin
            elif text[0] in "^v":
                last_pin = text[2:].rsplit(" (", 1)[0]
    if not paths:
        raise Unreadable(f"{path}: no paths")
    return paths


def check_layout(signoff, layout):
    report = os.path.join(signoff, "report.json")
    if not os.path.isfile(report):
        raise Unreadable(f"no sign-off report {report}")
    with open(report) as file:
        inputs = json.load(file).get("inputs", {})
    recorded = [digest for name, digest in inputs.items() if os.path.basename(name) == os.path.basename(layout)]
    if len(recorded) != 1:
        raise Unreadable(f"{report} names {os.path.basename(layout)} {len(recorded)} times among its inputs")
    with open(layout, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    if digest != recorded[0]:
        raise Unreadable(f"sign-off in {signoff} timed another {os.path.basename(layout)} than {layout}")


def rst_table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def compare(label, rows, signoff, limit, failures):
    """The rows' table beside sign-off's slack, and their largest difference."""
    table = [["#", "Endpoint", "Flow (ns)", "Sign-off (ns)", "Difference (ns)"]]
    worst = 0.0
    for rank, (pin, flow, _, _) in enumerate(rows, start=1):
        if pin not in signoff:
            failures.append(f"{label}: {pin} has no sign-off slack")
            table.append([rank, pin, f"{flow:+.3f}", "--", "--"])
            continue
        difference = flow - signoff[pin]
        if abs(difference) > abs(worst):
            worst = difference
        if abs(difference) > limit:
            failures.append(f"{label}: {pin} flow {flow:+.4f} sign-off {signoff[pin]:+.4f} ns, {difference:+.4f} ns apart")
        table.append([rank, pin, f"{flow:+.3f}", f"{signoff[pin]:+.3f}", f"{difference:+.3f}"])
    return table, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="worst endpoints written by the final stage")
    parser.add_argument("--ports", help="every output port's slack, written by the final stage in the same form")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the slack check")
    parser.add_argument("--layout", help="routed DEF that the sign-off run must have timed")
    parser.add_argument("--limit", type=float, default=0.030, help="largest difference allowed, in ns")
    parser.add_argument("--count", type=int, default=20, help="rows that each section must hold")
    parser.add_argument("--tables", help="file for the tables, in reStructuredText")
    arguments = parser.parse_args()

    failures = []
    tables = []
    try:
        if arguments.layout:
            check_layout(arguments.signoff, arguments.layout)
        sections = read_flow(arguments.flow)
        ports = read_flow(arguments.ports) if arguments.ports else None
        for mode in sorted({mode for mode, _ in sections}):
            for check, (side, corner, report) in SIDES.items():
                rows = sections.get((mode, check))
                if not rows:
                    raise Unreadable(f"{arguments.flow}: no {check} rows for mode {mode}")
                if len(rows) != arguments.count:
                    raise Unreadable(f"{arguments.flow}: {len(rows)} {check} rows for mode {mode}, not {arguments.count}")
                folder = corner_folder(arguments.signoff, mode, corner)
                signoff = read_slacks(os.path.join(folder, "sta.tsv"), side)
                for pin, slack in read_paths(os.path.join(folder, report)):
                    if pin not in signoff or abs(signoff[pin] - slack) > REPORT_AGREEMENT:
                        raise Unreadable(f"{folder}/{report}: {pin} at {slack} disagrees with sta.tsv ({signoff.get(pin)})")

                label = f"{mode} {check} {corner}"
                table, worst = compare(label, rows, signoff, arguments.limit, failures)
                # An endpoint that sign-off ranks among its worst but the flow leaves out has a flow
                # slack no better than the flow's last row, so it is too far apart if sign-off's is
                # below that row by more than the limit.
                listed = {pin for pin, _, _, _ in rows}
                last = max(flow for _, flow, _, _ in rows)
                for pin, slack in sorted(signoff.items(), key=lambda item: item[1])[:arguments.count]:
                    if pin not in listed and slack < last - arguments.limit:
                        failures.append(f"{label}: sign-off's {pin} at {slack:+.4f} ns is missing from the flow's list, whose last row is {last:+.4f} ns")

                flow_worst = min(flow for _, flow, _, _ in rows)
                print(f"{label}: flow worst {flow_worst:+.4f} ns, sign-off worst {min(signoff.values()):+.4f} ns, "
                      f"largest difference {worst:+.4f} ns over {len(rows)} endpoints")
                tables.append(f"{label}\n\n{rst_table(table)}\n")

                if ports is not None:
                    rows = ports.get((mode, check))
                    if not rows:
                        raise Unreadable(f"{arguments.ports}: no {check} rows for mode {mode}")
                    rows = sorted(rows, key=lambda row: row[1])
                    table, worst = compare(f"{label} output", rows, signoff, arguments.limit, failures)
                    print(f"{label}: largest difference {worst:+.4f} ns over {len(rows)} output ports")
                    tables.append(f"{label}, output ports\n\n{rst_table(table)}\n")
    except Unreadable as error:
        print(f"FAIL timing correlation: {error}")
        return 1

    if arguments.tables:
        with open(arguments.tables, "w") as file:
            file.write("\n".join(tables))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL timing correlation: {len(failures)} endpoints differ by more than {arguments.limit:.3f} ns")
        return 1
    print(f"PASS timing correlation: every endpoint within {arguments.limit:.3f} ns of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
