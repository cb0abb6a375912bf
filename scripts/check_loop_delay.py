#!/usr/bin/env python3
import re
import sys

KEY = "loop_delay"
LIMIT = 20
LOOPS = ("timing", "carrier")
DELAY_LINE = re.compile(r"^(timing|carrier) loop delay: (\d+) cycles\b")


def read_log(path, delays, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return
    found = set()
    for line in lines:
        if line.startswith("FAIL"):
            problems.append(f"{path}: {line}")
        if not re.match(r"^(timing|carrier) loop delay", line):
            continue
        match = DELAY_LINE.match(line)
        if not match:
            problems.append(f"{path}: cannot parse '{line}'")
            continue
        loop, cycles = match.group(1), int(match.group(2))
        found.add(loop)
        delays[loop] = max(delays.get(loop, 0), cycles)
        print(f"{loop} loop delay {cycles} cycles in {path}")
    for loop in LOOPS:
        if loop not in found:
            problems.append(f"{path}: no {loop} loop delay")
    if "PASS" not in lines:
        problems.append(f"{path}: the testbench did not pass")


def main():
    if len(sys.argv) < 2:
        print(f"FAIL {KEY}: no testbench log given")
        return 1
    delays = {}
    problems = []
    for path in sys.argv[1:]:
        read_log(path, delays, problems)

    for loop in LOOPS:
        if loop in delays:
            print(f"FIGURE {loop}_loop_delay {delays[loop]}")
            if delays[loop] > LIMIT:
                problems.append(f"{loop} loop delay {delays[loop]} cycles is over {LIMIT}")

    if problems:
        print(f"FAIL {KEY}: " + "; ".join(problems))
        return 1
    print(f"PASS {KEY}: timing loop {delays['timing']} cycles, carrier loop {delays['carrier']} cycles, "
          f"at most {LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
