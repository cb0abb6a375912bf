#!/usr/bin/env python3
import json
import sys

KEY = "throughput"
SYMBOLS_MIN = 533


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
        if symbols < SYMBOLS_MIN:
            problems.append(f"{symbols:g} symbols per kcycle is below {SYMBOLS_MIN}")
    else:
        problems.append("no bench_symbols_per_kcycle")
    if isinstance(stalls, (int, float)):
        print(f"FIGURE ring_read_stalls {stalls:g}")
    else:
        problems.append("no bench_ring_read_stalls")

    if problems:
        print(f"FAIL {KEY}: " + "; ".join(problems))
        return 1
    print(f"PASS {KEY}: {symbols:g} symbols per kcycle (at least {SYMBOLS_MIN}), {stalls:g} ring read stalls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
