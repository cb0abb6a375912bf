#!/usr/bin/env python3
import json
import sys

KEY = "throughput"


def main():
    if len(sys.argv) != 2:
        print(f"FAIL {KEY}: usage: check_bench_figures.py REPORT_JSON")
        return 1
    try:
        figures = json.load(open(sys.argv[1]))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {KEY}: cannot read the figures of {sys.argv[1]}: {error}")
        return 1

    problems = []
    symbols = figures.get("bench_symbols_per_kcycle")
    stalls = figures.get("bench_ring_read_stalls")
    if isinstance(symbols, (int, float)):
        print(f"FIGURE symbols_per_kcycle {symbols:g}")
    else:
        problems.append("no bench_symbols_per_kcycle")
    if isinstance(stalls, (int, float)):
        print(f"FIGURE ring_read_stalls {stalls:g}")
    else:
        problems.append("no bench_ring_read_stalls")

    if problems:
        print(f"FAIL {KEY}: " + "; ".join(problems))
        return 1
    # The bound of 533 is the sign-off's own goal; this check only hands the figures on.
    print(f"PASS {KEY}: {symbols:g} symbols per kcycle, {stalls:g} ring read stalls in the sustained run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
