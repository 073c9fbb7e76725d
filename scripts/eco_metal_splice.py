#!/usr/bin/env python3
"""Put the wiring of the ECO's changed nets, routed in a scratch session, into the patched DEF."""

import argparse
import sys

from def_nets import DefError, DefFile, read_names


def splice(patch, routed, changed, free):
    problems = []
    if routed.section_text("COMPONENTS") != patch.section_text("COMPONENTS"):
        problems.append(f"the cells of {routed.path} differ from those of {patch.path}")
    nets = []
    spliced = 0
    moved = []
    for entry in patch.nets:
        if entry.name not in changed and entry.name not in free:
            nets.append(entry)
            continue
        kind = "changed net" if entry.name in changed else "neighbour"
        new = routed.net_index.get(entry.name)
        if new is None:
            problems.append(f"{kind} {entry.name} is missing from {routed.path}")
            continue
        if new.head != entry.head:
            problems.append(f"{kind} {entry.name} has other connections in {routed.path}")
        if entry.name in changed and entry.wiring:
            problems.append(f"changed net {entry.name} still has wiring in {patch.path}")
        if not new.wiring and len(new.terminals()) >= 2:
            problems.append(f"{kind} {entry.name} has {len(new.terminals())} pins and no wiring")
        if entry.name in free and new.wiring != entry.wiring:
            moved.append(entry.name)
        nets.append(new)
        spliced += 1
    missing = sorted(set(changed) - set(patch.net_index))
    for name in missing:
        problems.append(f"changed net {name} is not in {patch.path}")
    return nets, spliced, moved, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patched DEF, without wiring on the changed nets")
    parser.add_argument("routed", help="DEF of the scratch session, with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--free", required=True, help="neighbours that the router was free to move, one a line")
    parser.add_argument("--moved", required=True, help="file for the neighbours that it moved")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        changed = set(read_names(args.nets))
        free = set(read_names(args.free)) - changed
        patch = DefFile(args.patch)
        routed = DefFile(args.routed)
    except (OSError, DefError) as error:
        print(f"eco_metal_splice: FAIL, {error}")
        return 1
    if not changed:
        print(f"eco_metal_splice: FAIL, {args.nets} lists no net")
        return 1
    nets, spliced, moved, problems = splice(patch, routed, changed, free)
    for problem in problems:
        print(f"eco_metal_splice: FAIL, {problem}")
    if problems:
        return 1
    patch.write(args.output, nets)
    with open(args.moved, "w") as out:
        out.write("".join(f"{name}\n" for name in moved))
    print(f"eco_metal_splice: {len(changed)} changed nets and {len(moved)} of {len(free)} free neighbours routed anew, "
          f"{len(nets) - spliced} nets as in {args.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
