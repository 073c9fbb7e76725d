#!/usr/bin/env python3
"""Fail on any RM_IHPSG13_1P_512x64 instance or reference in netlists, DEFs or the SRAM copy."""

import gzip
import sys
from pathlib import Path

NAME = b"RM_IHPSG13_1P_512x64"


def contents(path):
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data


def findings(path):
    found = []
    if NAME.decode() in path.name:
        found.append(f"{path}: file of the macro")
    data = contents(path)
    if NAME in data:
        for number, line in enumerate(data.split(b"\n"), 1):
            if NAME in line:
                text = line.decode(errors="replace").strip()
                found.append(f"{path}:{number}: {text[:120]}")
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_no_512x64.py FILE_OR_FOLDER...")
    found = []
    checked = 0
    for argument in sys.argv[1:]:
        path = Path(argument)
        if not path.exists():
            print(f"check_no_512x64: {path} is missing, so it cannot be checked")
            sys.exit(2)
        files = sorted(one for one in path.rglob("*") if one.is_file()) if path.is_dir() else [path]
        if not files:
            print(f"check_no_512x64: {path} holds no file, so it cannot be checked")
            sys.exit(2)
        for one in files:
            found += findings(one)
            checked += 1
    for line in found:
        print(line)
    if found:
        print(f"check_no_512x64: FAIL, {len(found)} references in {checked} files")
        sys.exit(1)
    print(f"check_no_512x64: PASS, {checked} files")


if __name__ == "__main__":
    main()
