#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys

CHUNK = 1 << 20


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
        stream.write("file\tbytes\tsha256\n")
        for target, size, digest in rows:
            stream.write(f"{target}\t{size}\t{digest}\n")
    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)

    total = sum(size for _, size, _ in rows)
    print(f"PASS handoff: {len(rows)} files, {total / 1e6:.1f} MB, listed in {os.path.join(out, args.manifest)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
