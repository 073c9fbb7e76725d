#!/usr/bin/env python3
"""Stop the metal-only ECO unless its start DEF has the SHA-256 of the release's final DEF, or that release's SHA-256 is not yet written (make eco-metal-selftest shows both stops). With --current, the no-change run takes the current build's DEF as it is."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def stop(stamp, *lines):
    """Print the lines and exit 1, with the stamp removed so that no later stage runs."""
    if stamp:
        stamp.unlink(missing_ok=True)
    for line in lines:
        print(line)
    sys.exit(1)


def released_sum(path, release, stamp):
    if not Path(path).is_file():
        stop(stamp, f"eco_metal: FAIL, no {path}, which holds the SHA-256 of the final DEF of release {release}.",
             f"eco_metal: the metal-only ECO stops until release {release} is signed off and that file is written.")
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"([0-9a-f]{64})\s", line + " ")
        if not match:
            stop(stamp, f"eco_metal: FAIL, cannot read a SHA-256 in '{line}' of {path}")
        return match.group(1)
    stop(stamp, f"eco_metal: FAIL, {path} holds no SHA-256")


def file_sum(path):
    digest = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    start = parser.add_mutually_exclusive_group(required=True)
    start.add_argument("--release", help="file with the released DEF's SHA-256")
    start.add_argument("--current", action="store_true", help="a no-change run, which starts from the current build")
    parser.add_argument("--name", default="", help="the release that the file names, such as 3.0")
    parser.add_argument("--stamp", type=Path, help="written with the sum when it matches, removed when not")
    args = parser.parse_args()

    expected = None if args.current else released_sum(args.release, args.name or "(unnamed)", args.stamp)
    if not args.def_file.is_file():
        stop(args.stamp, f"eco_metal: FAIL, no start DEF {args.def_file}")
    actual = file_sum(args.def_file)
    if args.current:
        print(f"eco_metal: no-change run from the current build, {args.def_file} with SHA-256 {actual[:8]}..., held to no release")
    elif actual != expected:
        stop(args.stamp, f"eco_metal: FAIL, {args.def_file} has SHA-256 {actual}, not the {expected} of release {args.name}.",
             f"eco_metal: the metal-only ECO stops, because metal masks drawn on any other database would not fit the wafers of release {args.name}.")
    else:
        print(f"eco_metal: {args.def_file} has the SHA-256 {actual[:8]}... of release {args.name}")
    if args.stamp:
        line = actual + "\n"
        if not args.stamp.is_file() or args.stamp.read_text() != line:
            args.stamp.parent.mkdir(parents=True, exist_ok=True)
            args.stamp.write_text(line)


if __name__ == "__main__":
    main()
