#!/usr/bin/env python3
"""Fail when a scan chain of a stitched netlist is broken, short, long or mixed, by trace and by shift simulation (as tests/cases/checks/scan_small_mixed.v is), or a spare cell has a loose pin (scan_small_spare_loose.v). With --used, the spares that a metal-only ECO used are held to their new connections, and a used spare flop to its place on a chain (scan_small_spare_stray.v has an unused spare off its tie)."""

import argparse
import re
from pathlib import Path

from check_floorplan import read_settings
from check_sim import CheckError, main_guard, simulate
from spare_cells import TIE_CELLS, is_spare, read_lef_cells, read_used, tied_pin_problems, used_spare_problems

BENCH_TOP = "cvo_scan_tb"
CHAINS = 16
EXTRA_CYCLES = 300
SCAN_ENABLE = "scan_en"

# cells that pass a chain on unchanged or inverted, by input and output pin
PASS_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", 0),
    (re.compile(r"^sg13g2_and2_\d+$"), "A", "X", 0),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", 1),
]

# We read only what a flat netlist from synthesis or layout holds: ports,
# wires, assigns and cell instances with named pins.
STATEMENT = re.compile(r"\s*([^;]*);")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.drivers = {}
        body = Path(path).read_text(errors="replace")
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
        body = re.sub(r"//[^\n]*", "", body)
        modules = re.findall(r"^\s*module\s+(\w+)", body, re.M)
        if modules != ["cherbourg_vo"]:
            raise CheckError(f"{path}: expected one flat module cherbourg_vo, found {modules}")
        start = body.index(";", body.index("module")) + 1
        end = body.rindex("endmodule")
        for match in STATEMENT.finditer(body, start, end):
            text = match[1].strip()
            if not text or re.match(r"^(input|output|inout|wire|reg|supply0|supply1)\b", text):
                continue
            if text.startswith("assign"):
                found = ASSIGN.match(text)
                if found is None:
                    raise CheckError(f"{path}: cannot read '{text[:80]}'")
                self.aliases[net_name(found[1])] = net_name(found[2])
                continue
            found = INSTANCE.match(text)
            if found is None:
                raise CheckError(f"{path}: cannot read '{text[:80]}'")
            name = net_name(found[2])
            self.cells[name] = found[1]
            self.pins[name] = {pin: net_name(net) for pin, net in PIN.findall(found[3]) if net}

    def classify(self, name):
        cell = self.cells[name]
        if self.is_scan_flop(name):
            return "flop", "SCD", 0
        for pattern, input_pin, output_pin, inverts in PASS_CELLS:
            if pattern.match(cell):
                return "pass", input_pin, inverts
        return "other", None, 0

    def is_scan_flop(self, name):
        pins = self.pins[name]
        return "SCD" in pins and "SCE" in pins and "Q" in pins

    def build_drivers(self):
        for name, pins in self.pins.items():
            kind, input_pin, _ = self.classify(name)
            if kind == "flop":
                self.drivers[pins["Q"]] = (name, "Q")
            elif kind == "pass":
                output_pin = next(output for pattern, _, output, _ in PASS_CELLS if pattern.match(self.cells[name]))
                if output_pin in pins:
                    self.drivers[pins[output_pin]] = (name, output_pin)
            else:
                for pin in ("X", "Y", "Q", "GCLK", "L_LO", "L_HI", "Q_N"):
                    if pin in pins:
                        self.drivers[pins[pin]] = (name, pin)

    def source(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def trace_chain(self, chain):
        """Flops of one chain from scan_in to scan_out, the scan_in bit it starts at, and its inversion."""
        flops = []
        inverted = 0
        net = self.source(f"scan_out[{chain}]")
        visited = set()
        while True:
            if net in visited:
                raise CheckError(f"chain {chain}: loop at net {net}")
            visited.add(net)
            start = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if start:
                return list(reversed(flops)), int(start[1]), inverted
            if net not in self.drivers:
                raise CheckError(f"chain {chain}: broken at net {net}, which nothing drives, after {len(flops)} flops from scan_out")
            name, pin = self.drivers[net]
            kind, input_pin, inverts = self.classify(name)
            if kind == "flop":
                flops.append(name)
            elif kind != "pass":
                raise CheckError(f"chain {chain}: broken at {name} ({self.cells[name]}, pin {pin}) after {len(flops)} flops from scan_out")
            inverted ^= inverts
            if input_pin not in self.pins[name]:
                raise CheckError(f"chain {chain}: {name} has no {input_pin} connection")
            net = self.source(self.pins[name][input_pin])

    def reaches_port(self, net, port):
        """True if net is the port, through buffers and an even number of inverters."""
        inverted = 0
        for _ in range(64):
            net = self.source(net)
            if net == port:
                return inverted == 0
            if net not in self.drivers:
                return False
            name, _ = self.drivers[net]
            kind, input_pin, inverts = self.classify(name)
            if kind != "pass":
                return False
            inverted ^= inverts
            net = self.pins[name][input_pin]
        return False


def read_stitch_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "chain":
            chains[int(words[1])] = {
                "domain": words[2],
                "length": int(words[3]),
                "first": words[4].replace("\\", ""),
                "last": words[5].replace("\\", ""),
            }
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    return chains


def structure(netlist, report, cells, used):
    """Trace every chain; return {chain: (length, inversion)} and the problems found."""
    problems = []
    chains = {}
    on_chain = {}
    for chain in range(CHAINS):
        try:
            flops, start, inverted = netlist.trace_chain(chain)
        except CheckError as error:
            problems.append(str(error))
            continue
        if start != chain:
            problems.append(f"chain {chain}: scan_out[{chain}] is reached from scan_in[{start}]")
        if not flops:
            problems.append(f"chain {chain}: no flop between scan_in and scan_out")
        for flop in flops:
            if flop in on_chain:
                problems.append(f"chain {chain}: {flop} is also on chain {on_chain[flop]}")
            on_chain[flop] = chain
        chains[chain] = (len(flops), inverted)
        if report is not None and flops:
            expected = report[chain]
            found = {"length": len(flops), "first": flops[0], "last": flops[-1]}
            for key, value in found.items():
                if value != expected[key]:
                    problems.append(f"chain {chain}: {key} is {value} in the netlist, {expected[key]} in the stitch report")
        print(f"chain {chain:2d}: {len(flops)} flops" + (", inverting" if inverted else ""))

    # Spare flops stand on no chain, and their pins are held to their ties
    # instead, but a spare flop that the ECO used is a scan flop like any other.
    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name) and (not is_spare(name) or name in used)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(scan_flops)} scan flops lie on no chain, such as {off_chain[0]}")
    for name in sorted(used):
        if name in on_chain:
            print(f"used spare {name} is flop {flops_before(netlist, on_chain[name], name) + 1} of chain {on_chain[name]}")
        elif name in netlist.cells and "SCD" in netlist.pins[name]:
            problems.append(f"{name}: listed as a used spare flop, but it is on no chain")
    enables = [name for name in netlist.cells if "SCE" in netlist.pins[name] and (not is_spare(name) or name in used)]
    loose = [name for name in enables if not netlist.reaches_port(netlist.pins[name]["SCE"], SCAN_ENABLE)]
    if loose:
        problems.append(f"{len(loose)} of {len(enables)} scan enables are not driven from {SCAN_ENABLE}, such as {loose[0]}")
    print(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(enables) - len(loose)} of {len(enables)} scan enables on {SCAN_ENABLE}")

    def tie_value(net):
        driver = netlist.drivers.get(netlist.source(net))
        if driver and netlist.cells[driver[0]] in TIE_CELLS and TIE_CELLS[netlist.cells[driver[0]]][0] == driver[1]:
            return TIE_CELLS[netlist.cells[driver[0]]][1]
        return None

    spares = {name: cell for name, cell in netlist.cells.items() if is_spare(name)}
    unused = {name: cell for name, cell in spares.items() if name not in used}
    spare_problems, _ = tied_pin_problems(unused, cells, lambda name, pin: netlist.pins[name].get(pin), tie_value)
    used_problems = used_spare_problems(used, spares, cells, lambda name, pin: netlist.pins[name].get(pin), tie_value)
    problems += spare_problems + used_problems
    print(f"{len(spares)} spare cells, {len(unused)} unused, "
          f"{len(unused) - len({problem.split(':')[0] for problem in spare_problems})} of them with every pin tied or open as required")
    if used:
        print(f"{len(used)} used spares, {len(used) - len({problem.split(':')[0] for problem in used_problems})} of them connected as used")
    return chains, problems


def longer_chains(netlist, chains, start, used):
    """Each chain must hold the start layout's flops and one more for each used spare flop on it."""
    problems = []
    added = {}
    for name in used:
        if name in netlist.cells and netlist.is_scan_flop(name):
            for chain in chains:
                if name in netlist.trace_chain(chain)[0]:
                    added[chain] = added.get(chain, 0) + 1
    for chain, (length, _) in sorted(chains.items()):
        expected = start[chain]["length"] + added.get(chain, 0)
        if length != expected:
            problems.append(f"chain {chain}: {length} flops, where the start layout's {start[chain]['length']} "
                            f"and {added.get(chain, 0)} used spare flops make {expected}")
        elif added.get(chain):
            print(f"chain {chain:2d}: {length} flops, the start layout's {start[chain]['length']} and {added[chain]} used spare flop")
    return problems


def flops_before(netlist, chain, name):
    flops, _, _ = netlist.trace_chain(chain)
    return flops.index(name)


def shift_results(output):
    """scan_in and scan_out bits per cycle, chain 0 last in each word as printed."""
    inputs = []
    outputs = []
    for match in re.finditer(r"^SCAN (\d+) ([01xz]+) ([01xzXZ]+)$", output, re.M):
        if int(match[1]) != len(inputs):
            raise CheckError("shift log out of order at cycle " + match[1])
        inputs.append(match[2][::-1])
        outputs.append(match[3][::-1].lower())
    if not re.search(r"^SCAN END \d+$", output, re.M):
        raise CheckError("the shift bench did not reach its end")
    return inputs, outputs


def follows(inputs, outputs, chain, source, delay, inverted):
    """Cycles from delay on in which scan_out[chain] repeats scan_in[source] of delay cycles before, and their count."""
    good = 0
    total = 0
    for cycle in range(delay, len(outputs)):
        total += 1
        expected = int(inputs[cycle - delay][source]) ^ inverted
        if outputs[cycle][chain] == str(expected):
            good += 1
    return good, total


def simulation(args, chains):
    longest = max(length for length, _ in chains.values())
    cycles = longest + EXTRA_CYCLES
    output = simulate(args.simulator, BENCH_TOP, [args.bench, args.netlist] + args.model,
                      [f"+shift_cycles={cycles}"], args.log, args.timeout)
    inputs, outputs = shift_results(output)
    if len(inputs) != cycles:
        raise CheckError(f"the shift bench printed {len(inputs)} cycles of {cycles}")
    problems = []
    lengths = sorted({length for length, _ in chains.values()})
    for chain in range(CHAINS):
        length, inverted = chains[chain]
        good, total = follows(inputs, outputs, chain, chain, length, inverted)
        if good == total:
            print(f"chain {chain:2d}: {total} bits out after {length} shifts, all as shifted in")
            continue

        # Name the source and delay that scan_out does follow, if any.
        best = (0, chain, length, inverted)
        for source in range(CHAINS):
            for delay in set(lengths + list(range(max(length - 4, 0), length + 5))):
                for inversion in (0, 1):
                    matched, count = follows(inputs, outputs, chain, source, delay, inversion)
                    if count and matched == count and matched > best[0]:
                        best = (matched, source, delay, inversion)
        unknown = sum(1 for cycle in range(length, len(outputs)) if outputs[cycle][chain] not in "01")
        if best[0]:
            problems.append(f"chain {chain}: scan_out[{chain}] repeats scan_in[{best[1]}] after {best[2]} shifts, not scan_in[{chain}] after {length}")
        else:
            problems.append(f"chain {chain}: {total - good} of {total} bits wrong after {length} shifts ({unknown} unknown)")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, repeatable")
    parser.add_argument("--stitch-report", help="chain report of the stitch, if the layout wrote one")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings, for the cell LEF")
    parser.add_argument("--used", help="the metal-only ECO's list of used spares")
    parser.add_argument("--start-report", help="stitch report of the layout that the ECO started from")
    parser.add_argument("netlist")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        raise CheckError(f"missing file: {args.netlist}")
    report = None
    if args.stitch_report:
        if not Path(args.stitch_report).is_file():
            raise CheckError(f"missing file: {args.stitch_report}")
        report = read_stitch_report(args.stitch_report)
    else:
        print("no stitch report given: lengths come from the netlist alone")

    used = {}
    if args.used:
        try:
            used = read_used(args.used)
        except (OSError, ValueError) as error:
            raise CheckError(f"used spares: {error}")
    cell_lef = read_settings(args.settings, ["cell_lef"])["cell_lef"]
    netlist = Netlist(args.netlist)
    netlist.build_drivers()
    chains, problems = structure(netlist, report, read_lef_cells([cell_lef]), used)
    if args.start_report:
        problems += longer_chains(netlist, chains, read_stitch_report(args.start_report), used)
    if len(chains) != CHAINS:
        for problem in problems:
            print("FAIL " + problem)
        raise CheckError(f"{CHAINS - len(chains)} chains cannot be traced, so none is simulated")
    problems += simulation(args, chains)

    for problem in problems:
        print("FAIL " + problem)
    if problems:
        raise CheckError(f"{len(problems)} scan problems in {args.netlist}")
    total = sum(length for length, _ in chains.values())
    print(f"PASS {args.netlist}: {CHAINS} chains, {total} flops, every chain shifts as traced")
    return 0


if __name__ == "__main__":
    main_guard(main)
