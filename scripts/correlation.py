#!/usr/bin/env python3
"""Sign-off's worst endpoints of one mode, and the flow's slack on them against sign-off's."""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

# check, corner role and the roles of sign-off's slack lines that count as that check
CHECKS = (
    ("setup", "slow", "max", ("setup", "output setup")),
    ("hold", "fast", "min", ("hold", "output hold")),
)


class CorrelationError(Exception):
    pass


def corner_roles(limits):
    try:
        settings = tomllib.loads(Path(limits).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CorrelationError(f"cannot read the corners of {limits}: {error}")
    roles = {entry["role"]: entry["name"] for entry in settings.get("corner", [])}
    for _, role, _, _ in CHECKS:
        if role not in roles:
            raise CorrelationError(f"{limits} has no {role} corner")
    return roles


def signoff_slacks(path, side, roles):
    """Worst slack of each endpoint in one of sign-off's timing tables."""
    if not path.is_file():
        raise CorrelationError(f"{path} is missing: run sign-off's timing on this layout first")
    worst = {}
    found_end = False
    with path.open(newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE), 1):
            if row and row[0] == "worst" and len(row) == 3 and row[1] == side:
                found_end = True
            if not row or row[0] != "slack" or row[1] != side or row[2] not in roles:
                continue
            if len(row) < 7:
                raise CorrelationError(f"{path}, line {number}: a slack line of {len(row)} fields")
            try:
                slack = float(row[4])
            except ValueError:
                raise CorrelationError(f"{path}, line {number}: slack '{row[4]}' is no number")
            endpoint = row[5]
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, row[6])
    if not found_end:
        raise CorrelationError(f"{path} has no worst {side} slack, so its table is cut short")
    if not worst:
        raise CorrelationError(f"{path} lists no {side} endpoints")
    return worst


def endpoints(args):
    roles = corner_roles(args.limits)
    rows = []
    for check, role, side, kinds in CHECKS:
        table = Path(args.signoff) / "timing" / args.mode / roles[role] / "sta.tsv"
        worst = signoff_slacks(table, side, kinds)
        ranked = sorted(worst.items(), key=lambda item: (item[1][0], item[0]))[:args.count]
        if len(ranked) < args.count:
            raise CorrelationError(f"{table} lists {len(ranked)} {check} endpoints, {args.count} asked for")
        rows += [(check, role, endpoint, slack, start) for endpoint, (slack, start) in ranked]
    with open(args.output, "w") as out:
        out.write(f"# sign-off's {args.count} worst setup endpoints at slow and hold endpoints at fast in {args.mode}, "
                  f"from {args.signoff}; slack in ns\n")
        for check, role, endpoint, slack, start in rows:
            out.write(f"{check}\t{role}\t{endpoint}\t{slack:.4f}\t{start}\n")
    print(f"correlation: {len(rows)} endpoints of sign-off's {args.mode} run written to {args.output}")
    return 0


def read_rows(path, fields):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CorrelationError(str(error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) < fields:
            raise CorrelationError(f"{path}, line {number}: expected {fields} fields split by tabs, found {len(words)}")
        try:
            slack = float(words[3])
        except ValueError:
            raise CorrelationError(f"{path}, line {number}: slack '{words[3]}' is no number")
        key = tuple(words[:3])
        if key in rows:
            raise CorrelationError(f"{path}, line {number}: {' '.join(key)} is listed twice")
        rows[key] = slack
    if not rows:
        raise CorrelationError(f"{path} lists no endpoints")
    return rows


def compare(args):
    signoff = read_rows(args.signoff_list, 5)
    flow = read_rows(args.flow_list, 4)
    failures = 0
    largest = {}
    print(f"{'check':<6} {'corner':<6} {'sign-off':>9} {'flow':>9} {'flow-so':>8}  endpoint   (slack in ns, difference in ps)")
    for key, reference in signoff.items():
        check, corner, endpoint = key
        if key not in flow:
            print(f"FAIL {check} at {corner}: the flow did not time {endpoint}")
            failures += 1
            continue
        difference = (flow[key] - reference) * 1000.0
        mark = "" if abs(difference) <= args.limit_ps else "  FAIL"
        failures += bool(mark)
        largest[(check, corner)] = max(largest.get((check, corner), 0.0), abs(difference))
        print(f"{check:<6} {corner:<6} {reference:9.4f} {flow[key]:9.4f} {difference:8.1f}  {endpoint}{mark}")
    extra = sorted(set(flow) - set(signoff))
    if extra:
        print(f"FAIL the flow timed {len(extra)} endpoints that sign-off did not list, such as {' '.join(extra[0])}")
        failures += 1
    spread = ", ".join(f"{check} at {corner} {value:.1f} ps" for (check, corner), value in largest.items())
    if failures:
        print(f"FAIL correlation: {failures} of {len(signoff)} endpoints over {args.limit_ps:g} ps or not timed; "
              f"largest difference {spread}")
        return 1
    print(f"PASS correlation: {len(signoff)} endpoints within {args.limit_ps:g} ps; largest difference {spread}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("endpoints", help="sign-off's worst endpoints of a mode, from its timing tables")
    listing.add_argument("signoff", help="folder of a sign-off run that timed the layout")
    listing.add_argument("--mode", required=True)
    listing.add_argument("--limits", default="signoff/cherbourg_vo.limits.toml", help="limits that name the corners")
    listing.add_argument("--count", type=int, default=10)
    listing.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare", help="the flow's slack on those endpoints against sign-off's")
    check.add_argument("signoff_list", help="file written by the endpoints command")
    check.add_argument("flow_list", help="the flow's slack on the same endpoints")
    check.add_argument("--limit-ps", type=float, default=20.0)
    args = parser.parse_args()
    try:
        return endpoints(args) if args.command == "endpoints" else compare(args)
    except CorrelationError as error:
        print(f"FAIL correlation: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
