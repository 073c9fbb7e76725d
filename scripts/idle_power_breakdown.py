#!/usr/bin/env python3
"""Idle power by unit and by clock branch, from the timer's power report by instance and the netlist (tests/cases/checks/power_instances_short.txt fails, since it names too few cells)."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
MIN_COVERED = 0.99


class CheckError(Exception):
    pass


def read_netlist(path):
    """Cells by name with their master and pin nets; buffers are followed to a clock gate."""
    text = open(path).read()
    cells = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        cells[name.lstrip("\\")] = (master, dict(PIN.findall(body)))
    if not cells:
        raise CheckError(f"{path} holds no cell of the kit")
    return cells


def clock_branches(cells):
    """Clock branch of each register: the clock gate upstream of its clock pin, else the port."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                driver[pins[pin]] = name
    branch = {}
    for name, (master, pins) in cells.items():
        if "CLK" not in pins or "lgcp" in master:
            continue
        net = pins["CLK"]
        label = None
        for _ in range(60):
            source = driver.get(net)
            if source is None:
                label = net
                break
            source_master, source_pins = cells[source]
            if "lgcp" in source_master:
                label = re.sub(r"\.u_gate(\.u_gate)?$", "", source)
                break
            if "A" not in source_pins:
                label = net
                break
            net = source_pins["A"]
        if label is None:
            raise CheckError(f"clock path of {name} is deeper than 60 cells")
        branch[name] = label
    return branch


def read_power(path):
    power = {}
    lines = 0
    for line in open(path):
        match = ROW.match(line)
        if not match:
            continue
        try:
            power[match[5].replace("\\", "")] = float(match[4])
        except ValueError:
            continue
        lines += 1
    if lines == 0:
        raise CheckError(f"{path} has no row of instance power")
    return power


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance_power", help="report_power -instances over every cell, idle window")
    parser.add_argument("--rows", type=int, default=15)
    args = parser.parse_args()
    try:
        cells = read_netlist(args.netlist)
        power = read_power(args.instance_power)
        covered = sum(1 for name in cells if name in power) / len(cells)
        if covered < MIN_COVERED:
            raise CheckError(f"the report names {covered:.1%} of the netlist's cells, under {MIN_COVERED:.0%}")
        branch = clock_branches(cells)
    except (CheckError, OSError) as error:
        print(f"FAIL idle power breakdown: {error}")
        return 1

    total = sum(power.values())
    kinds = collections.defaultdict(float)
    units = collections.defaultdict(lambda: [0, 0.0])
    branches = collections.defaultdict(lambda: [0, 0.0])
    for name, watts in power.items():
        master = cells.get(name, ("", {}))[0]
        if name in branch and not master.startswith("RM_"):
            kinds["registers"] += watts
            units[unit_of(name)][0] += 1
            units[unit_of(name)][1] += watts
            branches[branch[name]][0] += 1
            branches[branch[name]][1] += watts
        elif name.startswith(("clkbuf", "clkload")):
            kinds["clock buffers"] += watts
        elif "lgcp" in master:
            kinds["clock gates"] += watts
        elif master.startswith("RM_"):
            kinds["macros"] += watts
        else:
            kinds["other cells"] += watts

    print(f"idle power {total * 1e3:.3f} mW over {len(power)} cells")
    for kind, watts in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"  {kind:16} {watts * 1e3:8.3f} mW")
    print("registers by unit: count, mW")
    for unit, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1])[: args.rows]:
        print(f"  {unit:28} {count:6d} {watts * 1e3:8.3f}")
    print("registers by clock branch: count, mW")
    for label, (count, watts) in sorted(branches.items(), key=lambda item: -item[1][1])[: args.rows]:
        print(f"  {label:28} {count:6d} {watts * 1e3:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
