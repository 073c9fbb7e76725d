#!/usr/bin/env python3
"""Fail unless a metal-only ECO's DEF differs from the release's only in the nets that the ECO changed (tests/cases/metal has failing cases)."""

import argparse
import sys

from def_nets import DefError, DefFile, read_names


def compare(old, new):
    """Nets whose entry differs, by kind of difference."""
    kinds = {"new": [], "removed": [], "connections": [], "wiring": []}
    for name, entry in new.net_index.items():
        before = old.net_index.get(name)
        if before is None:
            kinds["new"].append(name)
        elif before.head != entry.head:
            kinds["connections"].append(name)
        elif before.wiring != entry.wiring:
            kinds["wiring"].append(name)
    kinds["removed"] = [name for name in old.net_index if name not in new.net_index]
    return kinds


def other_differences(old, new):
    """Parts outside NETS that differ, such as the section COMPONENTS."""
    before = dict(old.other_parts())
    after = dict(new.other_parts())
    found = [label for label in before if before[label] != after.get(label)]
    found += [label for label in after if label not in before]
    if not found and list(before) != list(after):
        found.append("the order of the sections")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="routed DEF of the release")
    parser.add_argument("new", help="routed DEF of the ECO")
    parser.add_argument("--nets", required=True, help="the ECO's changed nets, one a line")
    parser.add_argument("--list", help="file for the nets that differ, one a line")
    parser.add_argument("--limit", type=int, help="most nets that may differ")
    args = parser.parse_args()
    try:
        changed = set(read_names(args.nets))
        old = DefFile(args.old)
        new = DefFile(args.new)
    except (OSError, DefError) as error:
        print(f"FAIL rerouted: {error}")
        return 1

    problems = [f"{label} differs from the release" for label in other_differences(old, new)]
    kinds = compare(old, new)
    differing = sorted(set().union(*kinds.values()))
    for kind, names in kinds.items():
        print(f"nets {kind}: {len(names)}")
    outside = [name for name in differing if name not in changed]
    if outside:
        problems.append(f"{len(outside)} nets differ that the ECO did not change, such as {', '.join(outside[:5])}")
    same = sorted(changed - set(differing))
    if same:
        print(f"changed nets routed as in the release: {len(same)}")
    if args.limit is not None and len(differing) > args.limit:
        problems.append(f"{len(differing)} nets differ, more than {args.limit}")
    if args.list:
        with open(args.list, "w") as out:
            out.write("".join(f"{name}\n" for name in differing))
    print(f"nets_rerouted {len(differing)}")
    for problem in problems:
        print(f"FAIL rerouted: {problem}")
    if problems:
        return 1
    print(f"PASS rerouted: {len(differing)} nets differ from the release, all of them changed by the ECO; cells, pins and supply wiring as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
