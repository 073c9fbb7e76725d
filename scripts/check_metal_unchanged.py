#!/usr/bin/env python3
"""Fail unless a metal-only ECO run with no change mapped nothing, used no spare, changed no net and left the start DEF's cells, pins, wiring and supply wiring as they were (make eco-metal-unchanged-selftest shows each failure)."""

import argparse
import sys

from check_rerouted import compare, other_differences
from def_nets import DefError, DefFile, read_names
from spare_cells import read_used

PATCH_WORDS = ("net", "gate", "flop", "rewire", "free")


def patch_lines(path):
    lines = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in PATCH_WORDS:
                raise ValueError(f"{path} line {number}: cannot read '{line.strip()[:80]}'")
            lines.append(line.strip())
    return lines


def component_count(design):
    if "COMPONENTS" not in design.sections:
        raise DefError(f"{design.path} has no COMPONENTS section")
    header, body = design.sections["COMPONENTS"]
    return int(header.split()[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF that the run started from")
    parser.add_argument("final", help="the run's final DEF")
    parser.add_argument("--patch", required=True, help="the mapping's patch")
    parser.add_argument("--used", required=True, help="the patch stage's list of used spares")
    parser.add_argument("--changed", required=True, help="the patch stage's changed nets, one a line")
    args = parser.parse_args()

    problems = []
    try:
        patch = patch_lines(args.patch)
        used = read_used(args.used)
        changed = read_names(args.changed)
        start = DefFile(args.start)
        final = DefFile(args.final)
        cells = component_count(start)
    except (OSError, ValueError, DefError) as error:
        print(f"FAIL metal unchanged: {error}")
        return 1

    if patch:
        problems.append(f"the patch has {len(patch)} lines, such as '{patch[0][:80]}'")
    if used:
        problems.append(f"{len(used)} spares used, such as {sorted(used)[0]}")
    if changed:
        problems.append(f"{len(changed)} nets changed, such as {changed[0]}")
    problems += [f"{label} differs from the start" for label in other_differences(start, final)]
    kinds = compare(start, final)
    for kind, names in kinds.items():
        if names:
            problems.append(f"{len(names)} nets differ in {kind}, such as {names[0]}")

    print(f"{cells} cells and {len(start.nets)} nets in {args.start}, {len(final.nets)} nets in {args.final}")
    for problem in problems:
        print(f"FAIL metal unchanged: {problem}")
    if problems:
        return 1
    print("PASS metal unchanged: an empty patch, no spare used and no net changed; cells, places, pins, "
          "signal and supply wiring as in the start DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
