#!/usr/bin/env python3
"""Holds the layout flow's final figures to zero router violations, zero unrouted nets, no negative slack in each timed mode and slew a tenth under its limits, unless tb/pending lists the item, its hold buffers to the release's goal with --hold-buffers, and its netlists to no assign statement (tests/cases/flow/final_with_assign.v has one, tests/cases/flow/bad_slew.metrics too little slew headroom, tests/cases/flow/bad_mode_func.metrics negative slack in func alone, tests/cases/flow/hold_buffers_over_goal.metrics too many hold buffers)."""

import argparse
import re
import sys

# figure, bound, sign-off key whose pending row may cover it
SLACK = ("setup_wns_slow", "hold_wns_slow", "hold_wns_fast")
RULES = [
    ("setup_wns_slow", "slack", lambda value: value >= 0.0),
    ("hold_wns_slow", "slack", lambda value: value >= 0.0),
    ("hold_wns_fast", "slack", lambda value: value >= 0.0),
    ("drc", "routing", lambda value: value == 0),
    ("unrouted", "routing", lambda value: value == 0),
    ("max_slew_violations", "electrical", lambda value: value == 0),
    ("max_cap_violations", "electrical", lambda value: value == 0),
    # Sign-off reads slew at slow on 12% more wire capacitance than the flow's
    # extraction, so the flow keeps a tenth of each limit in hand.
    ("max_slew_headroom", "electrical", lambda value: value >= 0.10),
]

# Release 3.0's goal for the buffers that hold repair adds (hold_buffers of
# the sizing stage), the count of the balanced tree of release 2.0
HOLD_BUFFER_GOAL = 2282
HOLD_BUFFER_RULE = ("hold_buffers", "hold_buffers", lambda value: value <= HOLD_BUFFER_GOAL)


def read_metrics(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def mode_figures(paths):
    """Figures by the mode that each file names in its 'mode' line; the last file of a mode wins."""
    modes = {}
    for path in paths:
        figures = read_metrics(path)
        if "mode" in figures:
            modes.setdefault(figures["mode"], {}).update(figures)
    return modes


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


ASSIGN = re.compile(r"^\s*assign\b", re.M)


def assigns(path):
    """An assign joins two names into one net, which the parasitics know by one name only."""
    with open(path) as handle:
        return [line.strip() for line in handle if ASSIGN.match(line)]


def listed(keys, check, level="cherbourg_vo"):
    return any(key.startswith(f"{level}:{check}") or key == f"{level}:*" for key in keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("metrics", nargs="*", help="metrics files of the flow's stages, the last one read last")
    parser.add_argument("--netlist", action="append", default=[], help="netlist that must hold no assign statement")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--level", default="cherbourg_vo", help="sign-off configuration whose pending rows cover the figures")
    parser.add_argument("--mode", dest="modes", action="append", default=[],
                        help="a mode whose slack must be held, from the metrics files that name it; once a mode")
    parser.add_argument("--hold-buffers", action="store_true",
                        help=f"hold the sizing stage's hold_buffers to {HOLD_BUFFER_GOAL}")
    args = parser.parse_args()

    figures = {}
    try:
        for path in args.metrics:
            figures.update(read_metrics(path))
        modes = mode_figures(args.metrics)
        keys = pending_keys(args.pending)
        netlist_assigns = {path: assigns(path) for path in args.netlist}
    except OSError as error:
        print(f"FAIL flow result: {error}")
        return 1
    if not args.metrics and not args.netlist:
        print("FAIL flow result: neither metrics nor a netlist given")
        return 1

    failures = 0
    for path, lines in netlist_assigns.items():
        if lines:
            print(f"FAIL {path} has {len(lines)} assign statements, such as '{lines[0]}'")
            failures += 1
        else:
            print(f"pass {path} has no assign statement")
    checks = []
    rules = RULES + [HOLD_BUFFER_RULE] if args.hold_buffers else RULES
    for name, check, good in rules if args.metrics else []:
        if args.modes and name in SLACK:
            checks += [(f"{mode} ", modes.get(mode, {}), name, check, good) for mode in args.modes]
        else:
            checks.append(("", figures, name, check, good))
    for label, found, name, check, good in checks:
        if name not in found:
            where = f"mode {label.strip()} of " if label else ""
            print(f"FAIL flow result: no figure {name} in {where}{' '.join(args.metrics)}")
            failures += 1
            continue
        try:
            value = float(found[name])
        except ValueError:
            print(f"FAIL flow result: {label}{name} reads '{found[name]}'")
            failures += 1
            continue
        if good(value):
            print(f"pass {label}{name} {found[name]}")
        elif listed(keys, check, args.level):
            print(f"open {label}{name} {found[name]}, listed in {args.pending}")
        else:
            print(f"FAIL {label}{name} {found[name]}, not listed in {args.pending}")
            failures += 1
    print("PASS flow result" if failures == 0 else f"FAIL flow result: {failures} items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
