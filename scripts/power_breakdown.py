#!/usr/bin/env python3
"""Power of one activity window by class, unit and clock branch, with the candidates for clock gating and the busiest data nets (tests/cases/checks/power_instances_short.txt fails, since it names too few cells, and power_split_bad.txt, since its register parts miss the total)."""

import argparse
import collections
import io
import json
import re
import sys
from pathlib import Path

from check_sim import CheckError

MIN_COVERED = 0.99
SPLIT_TOLERANCE = 0.01
MIN_GROUP_BITS = 8
POWER_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z][A-Z0-9_]*$")
BIT_INDEX = re.compile(r"\[\d+\]$")
SAIF_INSTANCE = re.compile(r"^\(INSTANCE (\S+)\n\(NET\n(.*?)\n\)\n\)", re.M | re.S)
SAIF_PIN = re.compile(r"\((\w+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
CLASSES = ("clock buffers", "clock gates", "register clock pins", "register data", "combinational logic", "SRAMs")


class Master:
    def __init__(self):
        self.outputs = set()
        self.inputs = set()
        self.clock_pin = None
        self.gate_clock = None
        self.is_gate = False
        self.is_macro = False

    @property
    def is_register(self):
        return self.clock_pin is not None and not self.is_gate and not self.is_macro


def read_liberty(paths):
    """Pin directions of every cell, the clock pin of each flop, and which cells are clock gates or memories."""
    masters = {}
    for path in paths:
        stack = []
        master = None
        for line in open(path, errors="replace"):
            line = line.split("/*")[0]
            group = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
            if group:
                kind, name = group[1], group[2].split(",")[0].strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    master = masters.setdefault(name, Master())
                elif master and kind == "memory" and len(stack) == 3:
                    master.is_macro = True
            elif master is not None:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute:
                    key, value = attribute[1], attribute[2].strip()
                    pins = [name for kind, name in stack[2:] if kind in ("pin", "bus", "bundle")]
                    if key == "direction" and pins and value in ("input", "output"):
                        (master.outputs if value == "output" else master.inputs).add(pins[0])
                    elif key == "clocked_on" and master.clock_pin is None:
                        master.clock_pin = value.lstrip("!")
                    elif key == "clock_gating_integrated_cell":
                        master.is_gate = True
                    elif key == "clock_gate_clock_pin" and pins:
                        master.gate_clock = pins[0]
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    master = None
    if not masters:
        raise CheckError("no Liberty cell was read from " + ", ".join(map(str, paths)))
    return masters


class Netlist:
    """A flat gate netlist: each cell's master and nets by pin, each net's driver and loads."""

    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"^\s*module\s+(\w+)[^;]*;", text, re.M)
        if header is None or "endmodule" not in text:
            raise CheckError(f"{path} holds no module")
        self.top = header[1]
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        for statement in text[header.end():text.rindex("endmodule")].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                names = [name.strip().lstrip("\\") for name in declaration[5].split(",")]
                if declaration[2]:
                    high, low = int(declaration[3]), int(declaration[4])
                    bits = range(min(high, low), max(high, low) + 1)
                    names = [f"{name}[{bit}]" for name in names for bit in bits]
                if declaration[1] == "input":
                    self.inputs.update(names)
                elif declaration[1] == "output":
                    self.outputs.update(names)
                continue
            assign = re.match(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$", statement)
            if assign:
                self.aliases[assign[1].lstrip("\\")] = assign[2].lstrip("\\")
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if instance is None:
                raise CheckError(f"{path}: cannot read '{statement[:80]}'")
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance[3]):
                names = [net.strip().lstrip("\\").strip() for net in nets.strip().strip("{}").split(",")]
                pins[pin] = [name for name in names if name]
            self.cells[instance[2].lstrip("\\")] = (instance[1], pins)
        if not self.cells:
            raise CheckError(f"{path} holds no cell")

    def connect(self, masters):
        unknown = sorted({master for master, _ in self.cells.values() if master not in masters})
        if unknown:
            raise CheckError(f"no Liberty view of {len(unknown)} masters, such as {unknown[0]}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, net in self.aliases.items():
            if port in self.outputs:
                self.outputs.add(net)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                nets[:] = [self.aliases.get(net, net) for net in nets]
                for net in nets:
                    if pin in masters[master].outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))


def read_power(path):
    """Internal, switching, leakage and total power by instance, from the timer's report by instance."""
    power = {}
    for line in open(path, errors="replace"):
        match = POWER_ROW.match(line)
        if not match:
            continue
        try:
            power[match[5].replace("\\", "")] = tuple(float(match[index]) for index in range(1, 5))
        except ValueError:
            continue
    if not power:
        raise CheckError(f"{path} has no row of instance power")
    return power


def timer_groups(output):
    """The timer's group report and annotation count of each window in its log."""
    tables = {}
    for section in re.split(r"^POWER WINDOW ", output, flags=re.M)[1:]:
        window = section.split()[0]
        rows = {name: float(total) for name, _, _, _, total in GROUP_ROW.findall(section)}
        annotated = re.search(r"^saif\s+(\d+)", section, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", section, re.M)
        if set(rows) != set(GROUPS) or not annotated or not unannotated:
            raise CheckError(f"the timer's report for the {window} window lacks a power group or the annotation count")
        rows["pins"] = int(annotated[1]) + int(unannotated[1])
        rows["annotated"] = int(annotated[1]) / rows["pins"]
        tables[window] = rows
    return tables


def read_saif(path):
    """Toggle counts by instance and pin, and the window's length in ns, from the pin activity file."""
    text = Path(path).read_text(errors="replace")
    timescale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if timescale is None or duration is None:
        raise CheckError(f"{path} has no TIMESCALE or DURATION")
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale[2]] * int(timescale[1])
    toggles = {}
    for instance, body in SAIF_INSTANCE.findall(text):
        name = instance.replace("\\", "")
        toggles[name] = {pin: int(count) for pin, _, _, _, count in SAIF_PIN.findall(body)}
    if not toggles:
        raise CheckError(f"{path} names no instance")
    return toggles, int(duration[1]) * unit_ns


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def register_group(name):
    return BIT_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", name))


def branch_label(gate):
    return re.sub(r"(\.u_gate)+$", "", gate)


class ClockTree:
    """The clock network from the clock ports: its cells, and the gate or port above each sink."""

    def __init__(self, netlist, masters, ports):
        self.netlist = netlist
        self.nets = set()
        self.cells = set()
        self.gates = set()
        self.sinks = collections.defaultdict(list)
        self.above = {}
        self.depths = {}
        waiting = [(port, port) for port in ports if port in netlist.inputs]
        if not waiting:
            raise CheckError(f"the netlist has none of the clock ports {', '.join(ports)}")
        while waiting:
            net, branch = waiting.pop()
            if net in self.nets:
                continue
            self.nets.add(net)
            for name, pin in netlist.loads.get(net, []):
                master = masters[netlist.cells[name][0]]
                if master.is_gate:
                    if pin == master.gate_clock:
                        self.gates.add(name)
                        self.above[name] = branch
                        for out in master.outputs:
                            waiting += [(net_out, name) for net_out in netlist.cells[name][1].get(out, [])]
                    continue
                if master.is_register or master.is_macro:
                    self.above[name] = branch
                    self.sinks[branch].append(name)
                    continue
                if not master.outputs:
                    continue
                self.cells.add(name)
                self.above.setdefault(name, branch)
                for out in master.outputs:
                    waiting += [(net_out, branch) for net_out in netlist.cells[name][1].get(out, [])]

    def port_of(self, branch):
        while branch in self.above:
            branch = self.above[branch]
        return branch

    def kind_of(self, branch):
        if branch not in self.gates:
            return "trunk"
        return "root" if self.above[branch] not in self.gates else "leaf"

    def gate_depth(self, gate):
        count = 0
        while gate in self.gates:
            gate = self.above[gate]
            count += 1
        return count

    def cell_depth(self, masters, cell):
        """Number of clock cells from the port down to this one."""
        chain = []
        current = cell
        while current is not None and current not in self.depths:
            chain.append(current)
            master, pins = self.netlist.cells[current]
            parent = None
            for pin in masters[master].inputs & set(pins):
                for net in pins[pin]:
                    source = self.netlist.driver.get(net)
                    if net in self.nets and source and source[0] in self.cells:
                        parent = source[0]
            current = parent
        base = self.depths.get(current, 0) if current is not None else 0
        for offset, name in enumerate(reversed(chain), start=1):
            self.depths[name] = base + offset
        return self.depths[cell]


def assign_units(netlist, masters, tree):
    """Unit of every cell: by name where it has one, else that of the nearest register, memory or gate it feeds."""
    units = {}
    for name, (master, _) in netlist.cells.items():
        if name not in tree.cells and name not in tree.gates and unit_of(name):
            units[name] = unit_of(name)

    # clock cells and gates by the sinks below them
    below = collections.defaultdict(set)
    for branch, sinks in tree.sinks.items():
        for sink in sinks:
            below[branch].add(units.get(sink, "top"))
    for gate in sorted(tree.gates, key=lambda gate: -tree.gate_depth(gate)):
        below[tree.above[gate]] |= below[gate]
    for gate in tree.gates:
        units[gate] = only(below[gate])
    fanout = collections.defaultdict(set)
    for net in tree.nets:
        for load, _ in netlist.loads.get(net, []):
            if load in tree.gates or masters[netlist.cells[load][0]].is_register or masters[netlist.cells[load][0]].is_macro:
                fanout[net].add(units.get(load, "top"))
    order = sorted(tree.cells, key=lambda cell: -tree.cell_depth(masters, cell))
    for cell in order:
        reached = set()
        for pin in masters[netlist.cells[cell][0]].outputs:
            for net in netlist.cells[cell][1].get(pin, []):
                reached |= fanout[net]
        units[cell] = only(reached)
        for pin in masters[netlist.cells[cell][0]].inputs:
            for net in netlist.cells[cell][1].get(pin, []):
                if net in tree.nets:
                    fanout[net] |= reached

    # the rest by a breadth-first walk back from the named cells' inputs
    frontier = []
    for name in sorted(units):
        master, pins = netlist.cells[name]
        if name in tree.cells:
            continue
        for pin in sorted(masters[master].inputs & set(pins)):
            frontier += [(net, units[name]) for net in pins[pin]]
    frontier += [(net, "ports") for net in sorted(netlist.outputs)]
    while frontier:
        following = []
        for net, unit in frontier:
            source = netlist.driver.get(net)
            if source is None or source[0] in units:
                continue
            units[source[0]] = unit
            master, pins = netlist.cells[source[0]]
            for pin in sorted(masters[master].inputs & set(pins)):
                following += [(net_in, unit) for net_in in pins[pin]]
        frontier = following

    # cells without outputs (antenna diodes) with the driver of their net
    for name, (master, pins) in netlist.cells.items():
        if name in units:
            continue
        sources = [netlist.driver.get(net) for pin in pins for net in pins[pin]]
        units[name] = next((units[source[0]] for source in sources if source and source[0] in units), "ports")
    return units


def only(units):
    return next(iter(units)) if len(units) == 1 else "clock trunk"


def timer_group(name, master, netlist, masters, tree):
    """The group that the timer's report puts a cell in: memories, then cells that drive only clock nets, then flops."""
    if master.is_macro:
        return "Macro"
    pins = netlist.cells[name][1]
    outputs = [net for pin in master.outputs for net in pins.get(pin, [])]
    if all(net in tree.nets for net in outputs):
        return "Clock"
    if master.is_register:
        return "Sequential"
    return "Combinational"


def mw(watts):
    return f"{watts * 1e3 + 0.0:.2f}".replace("-0.00", "0.00")


def table(title, header, rows, out):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(title, file=out)
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        print("  " + "  ".join(cells), file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance_power", help="report_power -instances over every cell in the window")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--window", default="idle")
    parser.add_argument("--clock-only", help="registers' report with their other pins at zero toggle rate")
    parser.add_argument("--data-only", help="registers' report with their clock pins at a negligible toggle rate")
    parser.add_argument("--clock-origins", help="origin of the timer's activity at each register's clock pin")
    parser.add_argument("--saif", help="pin activity of the window, for the toggle counts")
    parser.add_argument("--groups", help="the timer's log with a POWER WINDOW section for the window")
    parser.add_argument("--design", default="design.json", help="clock ports and periods")
    parser.add_argument("--start-ns", type=float, help="the window's start in the workload run")
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--candidates", type=int, default=40)
    parser.add_argument("--nets", type=int, default=30)
    parser.add_argument("--json", help="write the figures here as well")
    args = parser.parse_args()
    try:
        report = breakdown(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    print(report, end="")
    return 0


def breakdown(args):
    out = io.StringIO()
    netlist = Netlist(args.netlist)
    power = read_power(args.instance_power)
    covered = sum(1 for name in netlist.cells if name in power) / len(netlist.cells)
    if covered < MIN_COVERED:
        raise CheckError(f"the report names {covered:.1%} of the netlist's cells, under {MIN_COVERED:.0%}")
    if not args.liberty:
        raise CheckError("no Liberty file given")
    masters = read_liberty(args.liberty)
    netlist.connect(masters)
    clocks = {clock["port"]: clock["period_ns"] for clock in json.loads(Path(args.design).read_text())["clocks"]}
    tree = ClockTree(netlist, masters, list(clocks))
    units = assign_units(netlist, masters, tree)
    registers = [name for name, (master, _) in netlist.cells.items() if masters[master].is_register]
    figures = {"window": args.window, "cells": len(netlist.cells), "covered": covered}

    # window and totals
    toggles, window_ns = read_saif(args.saif) if args.saif else ({}, None)
    main_clock = next(iter(clocks))
    cycles = window_ns / clocks[main_clock] if window_ns else None
    total = sum(power.get(name, (0, 0, 0, 0))[3] for name in netlist.cells)
    figures.update({"total": total, "window_ns": window_ns, "cycles": cycles})
    if window_ns:
        span = f"{args.start_ns:.1f} to {args.start_ns + window_ns:.1f} ns" if args.start_ns is not None else ""
        print(f"window {args.window}: {span} ({window_ns:.1f} ns), {cycles:.0f} cycles of {main_clock} at "
              f"{clocks[main_clock]} ns", file=out)
    print(f"the report names {covered:.1%} of {len(netlist.cells)} cells, {mw(total)} mW in all", file=out)
    by_timer = collections.defaultdict(float)
    for name, (master, _) in netlist.cells.items():
        by_timer[timer_group(name, masters[master], netlist, masters, tree)] += power.get(name, (0, 0, 0, 0))[3]
    if args.groups:
        groups = timer_groups(Path(args.groups).read_text(errors="replace"))
        if args.window not in groups:
            raise CheckError(f"{args.groups} has no POWER WINDOW {args.window}")
        groups = groups[args.window]
        figures["timer_groups"] = groups
        rows = [[group, mw(groups[group]), mw(by_timer[group] if group != "Total" else total)]
                for group in GROUPS if group != "Pad"]
        table(f"timer's groups against the instance rows, summed by the timer's rule "
              f"(annotated pins {groups['annotated']:.1%} of {groups['pins']})",
              ["group", "report mW", "instances mW"], rows, out)

    # register split
    clock_part = {}
    data_part = {}
    ideal = set()
    if args.clock_only and args.data_only:
        clock_only = read_power(args.clock_only)
        data_only = read_power(args.data_only)
        if args.clock_origins:
            for line in open(args.clock_origins):
                origin, _, pin = line.strip().partition(" ")
                if origin == "clock":
                    ideal.add(pin.replace("\\", "").rsplit("/", 1)[0])
        missing = [name for name in registers if name not in clock_only or name not in data_only]
        if missing:
            raise CheckError(f"{len(missing)} registers lack a row in the clock-only or data-only report, such as {missing[0]}")
        for name in registers:
            clock_part[name] = clock_only[name][0] + clock_only[name][1]
            if name in ideal:
                # The timer takes the clock's own rate at a pin of the ungated trunk over any
                # annotation, so the data-only pass cannot lower it there.
                data_part[name] = power[name][3] - power[name][2] - clock_part[name]
            else:
                data_part[name] = data_only[name][0] + data_only[name][1]
        passes = [name for name in registers if name not in ideal]
        passes_total = sum(power[name][3] for name in passes)
        passes_sum = sum(clock_part[name] + data_part[name] + power[name][2] for name in passes)
        gap = abs(passes_sum - passes_total) / passes_total if passes_total else 0.0
        register_leakage = sum(power[name][2] for name in registers)
        figures["split"] = {"clock_pins": sum(clock_part.values()), "data": sum(data_part.values()),
                            "leakage": register_leakage, "total": sum(power[name][3] for name in registers),
                            "gap": gap, "ideal_clock_registers": len(ideal)}
        print(f"register split: clock pins {mw(sum(clock_part.values()))} mW, data {mw(sum(data_part.values()))} mW, "
              f"leakage {mw(register_leakage)} mW", file=out)
        print(f"  {len(passes)} registers: clock-only pass {mw(sum(clock_part[name] for name in passes))} mW + "
              f"data-only pass {mw(sum(data_part[name] for name in passes))} mW + leakage = {mw(passes_sum)} mW "
              f"against {mw(passes_total)} mW in the full pass, {gap:.3%} apart", file=out)
        print(f"  {len(ideal)} registers on the ungated trunk, whose clock pins the timer holds at the clock's own "
              "rate, take the full pass less the clock-only pass as their data part\n", file=out)
        if gap > SPLIT_TOLERANCE:
            raise CheckError(f"the registers' clock-pin and data parts add up to {passes_sum * 1e3:.4g} mW against "
                             f"their total {passes_total * 1e3:.4g} mW, {gap:.1%} apart (more than {SPLIT_TOLERANCE:.0%})")

    # classes
    classes = collections.defaultdict(lambda: [0, 0.0])
    unit_rows = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_registers = collections.Counter()
    for name, (master_name, _) in netlist.cells.items():
        master = masters[master_name]
        watts = power.get(name, (0, 0, 0, 0))[3]
        unit = units[name]
        if master.is_register:
            unit_registers[unit] += 1
            if clock_part:
                parts = (("register clock pins", clock_part[name]), ("register data", watts - clock_part[name]))
            else:
                parts = (("registers", watts),)
            for kind, part in parts:
                classes[kind][1] += part
                unit_rows[unit][kind] += part
            for kind, _ in parts:
                classes[kind][0] += 1
            continue
        if master.is_macro:
            kind = "SRAMs"
        elif name in tree.gates:
            kind = "clock gates"
        elif name in tree.cells:
            kind = "clock buffers"
        else:
            kind = "combinational logic"
        classes[kind][0] += 1
        classes[kind][1] += watts
        unit_rows[unit][kind] += watts
    order = [kind for kind in CLASSES + ("registers",) if kind in classes]
    rows = [[kind, classes[kind][0], mw(classes[kind][1]), f"{classes[kind][1] / total:.1%}"] for kind in order]
    rows.append(["total", len(netlist.cells), mw(total), "100.0%"])
    table(f"by class ({args.window})", ["class", "cells", "mW", "share"], rows, out)
    figures["classes"] = {kind: classes[kind][1] for kind in order}
    print("  register data holds the registers' leakage; combinational logic holds the tie cells and the "
          "data path's buffers\n", file=out)

    # clock buffers by cell and level
    sink_nets = set()
    for sink in list(tree.gates) + [sink for sinks in tree.sinks.values() for sink in sinks]:
        for nets in netlist.cells[sink][1].values():
            sink_nets.update(net for net in nets if net in tree.nets)
    buffers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in tree.cells:
        master_name, pins = netlist.cells[name]
        outputs = [net for pin in masters[master_name].outputs for net in pins.get(pin, [])]
        level = "leaf" if any(net in sink_nets for net in outputs) else "above the leaves"
        row = buffers[(level, master_name)]
        row[0] += 1
        row[1] += power.get(name, (0, 0, 0, 0))[0]
        row[2] += power.get(name, (0, 0, 0, 0))[1]
    rows = [[level, master, count, mw(internal), mw(switching), mw(internal + switching)]
            for (level, master), (count, internal, switching) in sorted(buffers.items())]
    table(f"clock buffers by level and cell ({args.window})",
          ["level", "cell", "count", "internal mW", "switching mW", "mW"], rows, out)
    figures["clock_buffers"] = {f"{level} {master}": row for (level, master), row in buffers.items()}

    # units
    kinds = [kind for kind in order]
    unit_totals = {unit: sum(row.values()) for unit, row in unit_rows.items()}
    rows = []
    for unit in sorted(unit_totals, key=lambda unit: -unit_totals[unit]):
        rows.append([unit, unit_registers[unit]] + [mw(unit_rows[unit][kind]) for kind in kinds] + [mw(unit_totals[unit])])
    table(f"by unit ({args.window}), mW", ["unit", "registers"] + kinds + ["total"], rows, out)
    figures["units"] = {unit: dict(row) for unit, row in unit_rows.items()}

    # clock branches
    branches = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in registers:
        branch = tree.above.get(name, "unclocked")
        row = branches[branch]
        row["registers"] += 1
        row["clock pins"] += clock_part.get(name, 0.0)
        row["data"] += power.get(name, (0, 0, 0, 0))[3] - clock_part.get(name, 0.0)
    for name in tree.cells:
        row = branches[tree.above[name]]
        row["buffers"] += 1
        row["buffers mW"] += power.get(name, (0, 0, 0, 0))[3]
    for name in tree.gates:
        branches[name]["gate mW"] += power.get(name, (0, 0, 0, 0))[3]
    branch_total = {branch: row["clock pins"] + row["data"] + row["buffers mW"] + row["gate mW"]
                    for branch, row in branches.items()}
    rows = []
    for branch in sorted(branches, key=lambda branch: -branch_total[branch])[: args.rows]:
        row = branches[branch]
        label = branch_label(branch) if branch in tree.gates else f"{branch} trunk"
        rows.append([label, tree.kind_of(branch), units.get(branch, "clock trunk"), int(row["registers"]),
                     mw(row["clock pins"]), mw(row["data"]), int(row["buffers"]), mw(row["buffers mW"]),
                     mw(row["gate mW"]), mw(branch_total[branch])])
    kinds_count = collections.Counter(tree.kind_of(gate) for gate in tree.gates)
    table(f"by clock branch ({args.window}): {len(tree.gates)} gates ({kinds_count['root']} root, "
          f"{kinds_count['leaf']} leaf), top {args.rows} of {len(branches)} branches by power, mW",
          ["branch", "kind", "unit", "registers", "clock pins", "data", "buffers", "buffers mW", "gate", "total"],
          rows, out)
    figures["branches"] = {branch: dict(row) | {"kind": tree.kind_of(branch)} for branch, row in branches.items()}

    # gating candidates
    if toggles:
        groups = collections.defaultdict(list)
        for name in registers:
            # Spare flops have their clock tied low and their output open.
            if name.startswith("spare_"):
                continue
            groups[register_group(name)].append(name)
        clock_total = sum(clock_part.values()) or 1.0
        candidates = []
        for group, members in groups.items():
            above = collections.Counter(tree.above.get(name, "unclocked") for name in members)
            branch = above.most_common(1)[0][0]
            own = all(tree.kind_of(tree.above.get(name)) == "leaf" for name in members)
            period = clocks.get(tree.port_of(branch), clocks[main_clock])
            group_cycles = window_ns / period
            counts = [toggles.get(name, {}).get("Q", 0) for name in members]
            if any(name not in toggles or "Q" not in toggles[name] for name in members):
                raise CheckError(f"the activity file has no Q toggle count for a register of {group}")
            bit_hold = max(0.0, 1.0 - sum(counts) / len(counts) / group_cycles)
            group_hold_low = max(0.0, 1.0 - sum(counts) / group_cycles)
            group_hold_high = max(0.0, 1.0 - max(counts) / group_cycles)
            watts = sum(clock_part.get(name, 0.0) for name in members)
            candidates.append({"group": group, "bits": len(members), "branch": branch,
                               "branch_label": branch_label(branch) if branch in tree.gates else f"{branch} trunk",
                               "own_gate": own, "clock_pins": watts, "share": watts / clock_total,
                               "bit_hold": bit_hold, "group_hold_low": group_hold_low,
                               "group_hold_high": group_hold_high, "unit": units[members[0]]})

        def eligible(candidate):
            return not candidate["own_gate"] and candidate["bit_hold"] >= 0.5 and candidate["bits"] >= MIN_GROUP_BITS

        candidates.sort(key=lambda candidate: (not eligible(candidate), -candidate["clock_pins"]))
        rows = [[candidate["group"], candidate["bits"], candidate["branch_label"],
                 "yes" if candidate["own_gate"] else "no", mw(candidate["clock_pins"]), f"{candidate['share']:.1%}",
                 f"{candidate['bit_hold']:.0%}", f"{candidate['group_hold_low']:.0%}-{candidate['group_hold_high']:.0%}"]
                for candidate in candidates[: args.candidates]]
        chosen = [candidate for candidate in candidates if eligible(candidate)]
        table(f"gating candidates ({args.window}): register groups by RTL name, those of at least {MIN_GROUP_BITS} bits "
              "with no leaf gate of their own whose bits hold in at least half the cycles first, by clock-pin power",
              ["register group", "bits", "clock branch", "own gate", "clock pins mW", "share", "bit holds",
               "all bits hold (bounds)"], rows, out)
        print(f"  {len(chosen)} such groups hold {sum(candidate['bits'] for candidate in chosen)} registers and "
              f"{mw(sum(candidate['clock_pins'] for candidate in chosen))} mW of clock-pin power; weighted by the "
              f"cycles in which their bits hold, {mw(sum(c['clock_pins'] * c['bit_hold'] for c in chosen))} mW, "
              f"and by the cycles in which all bits surely hold, "
              f"{mw(sum(c['clock_pins'] * c['group_hold_low'] for c in chosen))} mW\n", file=out)
        figures["candidates"] = candidates

    # data activity
    rows = []
    for unit in sorted(unit_rows, key=lambda unit: -unit_rows[unit]["combinational logic"])[: args.rows]:
        cells = [name for name in netlist.cells if units[name] == unit and name not in tree.cells
                 and name not in tree.gates and not masters[netlist.cells[name][0]].is_register
                 and not masters[netlist.cells[name][0]].is_macro]
        internal = sum(power.get(name, (0, 0, 0, 0))[0] for name in cells)
        switching = sum(power.get(name, (0, 0, 0, 0))[1] for name in cells)
        rows.append([unit, len(cells), mw(internal), mw(switching), mw(unit_rows[unit]["combinational logic"])])
    table(f"combinational logic by unit ({args.window})", ["unit", "cells", "internal mW", "switching mW", "total mW"],
          rows, out)
    drivers = []
    for name, (master_name, pins) in netlist.cells.items():
        if name in tree.cells or name in tree.gates or masters[master_name].is_macro or name not in power:
            continue
        outputs = [pin for pin in sorted(masters[master_name].outputs) if pins.get(pin)]
        if not outputs:
            continue
        counts = [toggles.get(name, {}).get(pin) for pin in outputs]
        rate = max(count for count in counts if count is not None) / cycles if cycles and any(
            count is not None for count in counts) else None
        drivers.append((power[name][1], name, master_name, ",".join(net for pin in outputs for net in pins[pin]), rate))
    drivers.sort(reverse=True)
    rows = [[net, master, units[name], f"{rate:.2f}" if rate is not None else "-", f"{switching * 1e6:.1f}"]
            for switching, name, master, net, rate in drivers[: args.nets]]
    table(f"data nets by switching power ({args.window}), top {args.nets}",
          ["net", "driver", "unit", "toggles a cycle", "switching uW"], rows, out)

    # data path by drive strength
    drives = collections.defaultdict(lambda: [0, 0.0])
    for name, (master_name, _) in netlist.cells.items():
        master = masters[master_name]
        if name in tree.cells or name in tree.gates or master.is_macro:
            continue
        strength = re.search(r"_(\d+)$", master_name)
        family = "buffers and delay cells" if re.search(r"_(buf|dlygate\w*)_\d+$", master_name) else (
            "registers" if master.is_register else "logic" if strength else "ties and diodes")
        key = (family, int(strength[1]) if strength else 0)
        drives[key][0] += 1
        drives[key][1] += power.get(name, (0, 0, 0, 0))[3]
    rows = [[family, drive or "-", count, mw(watts)] for (family, drive), (count, watts) in sorted(drives.items())]
    table(f"data path by drive strength ({args.window})", ["cells", "drive", "count", "mW"], rows, out)
    figures["drives"] = {f"{family} {drive}": value for (family, drive), value in drives.items()}

    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1, default=str) + "\n")
    return out.getvalue()


if __name__ == "__main__":
    sys.exit(main())
