#!/usr/bin/env python3
import os
import sys

LISTS = ("tb/pending", "signoff/pending")


def main():
    if len(sys.argv) < 3 or not sys.argv[2].isdigit():
        print("FAIL pending: usage: check_pending.py KEY STATUS [LIST ...]")
        return 1
    key, status = sys.argv[1], int(sys.argv[2])
    rows = []
    for path in sys.argv[3:] or [path for path in LISTS if os.path.exists(path)]:
        rows += [line.rstrip() for line in open(path) if line.split()[:1] == [key]]

    if status == 0 and rows:
        print(f"FAIL {key}: the check passes, so its open item must be removed: {rows[0]}")
        return 1
    if status != 0 and not rows:
        print(f"FAIL {key}: the check failed and no open item carries its key")
        return 1
    if rows:
        print(f"OPEN {rows[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
