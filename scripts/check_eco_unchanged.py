#!/usr/bin/env python3
"""Fail unless a functional ECO run with no change added, removed and resized no cell and left every placed cell, spare cells included, as it stood (tests/cases/eco/unchanged_removed.metrics and unchanged_moved.def fail)."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
FIGURES = ("cells_added", "cells_removed", "cells_resized")
FILL = re.compile(r"^(FILLER_|sg13g2_fill|sg13g2_decap)")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for name, master, _, x, y, orient in COMPONENT.findall(text[start:end]):
        # Fill is taken out and put back by the ECO's last stage.
        if FILL.match(name) or FILL.match(master):
            continue
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        raise ValueError(f"{path} names no placed cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("metrics", help="the ECO's eco.metrics")
    parser.add_argument("start", help="DEF the ECO started from")
    parser.add_argument("final", help="the ECO's final DEF")
    args = parser.parse_args()
    problems = []
    try:
        figures = {}
        for line in open(args.metrics):
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = int(words[1])
        for name in FIGURES:
            if name not in figures:
                problems.append(f"{args.metrics} gives no {name}")
            elif figures[name] != 0:
                problems.append(f"{name} {figures[name]}, not 0")
        before = components(args.start)
        after = components(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL eco unchanged: {error}")
        return 1
    gone = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for label, names in (("removed", gone), ("added", new), ("moved or resized", changed)):
        if names:
            problems.append(f"{len(names)} cells {label}, such as {names[0]}")
    spares = sum(1 for name in before if name.startswith("spare_"))
    print(f"{len(before)} placed cells at the start, {len(after)} at the end, {spares} of them spare cells")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print("PASS eco unchanged: no cell added, removed, resized or moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
