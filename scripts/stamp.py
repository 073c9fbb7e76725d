#!/usr/bin/env python3
"""Write a stage's stamp: the hash of its settings and inputs, rewritten only when it changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def add_file(digest, path):
    digest.update(f"file {path}\n".encode())
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--settings", default="", help="words that change the stage's result")
    parser.add_argument("inputs", nargs="*", type=Path, help="files or folders that the stage reads")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    digest.update(f"settings {args.settings}\n".encode())
    for path in args.inputs:
        if path.is_dir():
            files = sorted(one for one in path.rglob("*") if one.is_file())
        elif path.is_file():
            files = [path]
        else:
            sys.exit(f"stamp: {path} is missing, so {args.stamp} cannot be made")
        for one in files:
            add_file(digest, one)

    line = digest.hexdigest() + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
