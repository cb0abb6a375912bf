#!/usr/bin/env python3
import argparse
import hashlib
import math
import os
import re
import shutil
import sys

CHUNK = 1 << 20
HEADER_LINES = 40
SCALE_LINE = re.compile(r"^// Scaled for the (\w+) corner .* is ([0-9.]+) times the nominal .*Must not be scaled again\.")


def parse_pairs(words):
    pairs = []
    for word in words:
        target, separator, source = word.partition("=")
        if not separator or not target or not source:
            sys.exit(f"FAIL handoff: '{word}' is not TARGET=SOURCE")
        if os.path.isabs(target) or ".." in target.split("/"):
            sys.exit(f"FAIL handoff: {target} lies outside the hand-off folder")
        pairs.append((target, source))
    targets = [target for target, _ in pairs]
    doubled = sorted({target for target in targets if targets.count(target) > 1})
    if doubled:
        sys.exit(f"FAIL handoff: named twice: {' '.join(doubled)}")
    return pairs


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_scale(path):
    """The corner, scale and capacitance unit that a SPEF's header states, or None."""
    corner = scale = unit = None
    with open(path, errors="replace") as stream:
        for _, line in zip(range(HEADER_LINES), stream):
            found = SCALE_LINE.match(line)
            if found:
                corner, scale = found.groups()
            if line.startswith("*C_UNIT "):
                unit = " ".join(line.split()[1:3])
    if corner is None or unit is None:
        return None
    return corner, scale, unit


def copy_with_sum(source, target):
    digest = hashlib.sha256()
    size = 0
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(CHUNK), b""):
            digest.update(block)
            writer.write(block)
            size += len(block)
    return size, digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off files into one folder and list their sizes and SHA-256 sums.")
    parser.add_argument("--out", required=True, help="hand-off folder, replaced as a whole")
    parser.add_argument("--manifest", default="manifest.tsv", help="name of the list inside the folder")
    parser.add_argument("files", nargs="+", help="TARGET=SOURCE, with TARGET relative to the folder")
    args = parser.parse_args()
    pairs = parse_pairs(args.files)

    # Every input is looked at before anything is copied, so a missing one leaves the old folder.
    missing = [(target, source) for target, source in pairs if not os.path.isfile(source) or os.path.getsize(source) == 0]
    for target, source in missing:
        print(f"FAIL handoff: missing or empty {source} (for {target})")
    if missing:
        print(f"FAIL handoff: {len(missing)} of {len(pairs)} inputs missing, {args.out} left as it was")
        return 1

    # Each SPEF must state its corner's capacitance scale, so that the chip does not scale it again.
    notes = {}
    for target, source in pairs:
        if not target.endswith(".spef"):
            continue
        stated = spef_scale(source)
        if stated is None:
            print(f"FAIL handoff: {source} (for {target}) states no capacitance scale in its header")
            print(f"FAIL handoff: {args.out} left as it was")
            return 1
        corner, scale, unit = stated
        ratio = float(unit.split()[0]) / float(scale)
        if abs(ratio / 10 ** round(math.log10(ratio)) - 1) > 1e-6:
            print(f"FAIL handoff: {source} (for {target}) states a scale of {scale} but *C_UNIT {unit}")
            print(f"FAIL handoff: {args.out} left as it was")
            return 1
        notes[target] = f"{corner} corner, capacitance {scale} of nominal (*C_UNIT {unit}), already scaled, must not be scaled again"

    out = os.path.normpath(args.out)
    staging = out + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for target, source in sorted(pairs):
        path = os.path.join(staging, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        size, digest = copy_with_sum(source, path)
        if file_sum(source) != digest:
            print(f"FAIL handoff: {source} changed while it was copied")
            shutil.rmtree(staging, ignore_errors=True)
            return 1
        rows.append((target, size, digest))

    with open(os.path.join(staging, args.manifest), "w") as stream:
        stream.write("file\tbytes\tsha256\tnote\n")
        for target, size, digest in rows:
            stream.write(f"{target}\t{size}\t{digest}\t{notes.get(target, '')}\n")
    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)

    for target in sorted(notes):
        print(f"{target}: {notes[target]}")
    total = sum(size for _, size, _ in rows)
    print(f"PASS handoff: {len(rows)} files, {total / 1e6:.1f} MB, listed in {os.path.join(out, args.manifest)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
