#!/usr/bin/env python3
"""Stop the metal-only ECO unless its start DEF has the SHA-256 of the released 2.0 DEF (make eco-metal-selftest shows the stop on a copy with one byte changed)."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def released_sum(path):
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"([0-9a-f]{64})\s", line + " ")
        if not match:
            sys.exit(f"eco_metal: FAIL, cannot read a SHA-256 in '{line}' of {path}")
        return match.group(1)
    sys.exit(f"eco_metal: FAIL, {path} holds no SHA-256")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--release", required=True, help="file with the released DEF's SHA-256")
    parser.add_argument("--stamp", type=Path, help="written with the sum when it matches, removed when not")
    args = parser.parse_args()

    expected = released_sum(args.release)
    if not args.def_file.is_file():
        if args.stamp:
            args.stamp.unlink(missing_ok=True)
        sys.exit(f"eco_metal: FAIL, no start DEF {args.def_file}")
    digest = hashlib.sha256()
    with args.def_file.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    actual = digest.hexdigest()
    if actual != expected:
        if args.stamp:
            args.stamp.unlink(missing_ok=True)
        print(f"eco_metal: FAIL, {args.def_file} has SHA-256 {actual}, not the released {expected}.")
        print("eco_metal: the metal-only ECO stops, because metal masks drawn on any other database would not fit the 2.0 wafers.")
        sys.exit(1)
    print(f"eco_metal: {args.def_file} has the released SHA-256 {actual[:8]}...")
    if args.stamp:
        line = actual + "\n"
        if not args.stamp.is_file() or args.stamp.read_text() != line:
            args.stamp.parent.mkdir(parents=True, exist_ok=True)
            args.stamp.write_text(line)


if __name__ == "__main__":
    main()
