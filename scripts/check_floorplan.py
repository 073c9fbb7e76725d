#!/usr/bin/env python3
"""Hold a placed DEF and the layout flow's settings to the floorplan and scan targets, the die to the locked goal on die_area_um2 (tests/cases/floorplan/die_over_goal.def is over it), and the spare cells to their tied pins (tests/cases/floorplan/spare_loose_pin.def has a loose one). With --used, the spares that a metal-only ECO used are held to their new connections, and a used spare flop to its place on a chain."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from spare_cells import TIE_CELLS, is_spare, read_lef_cells, read_used, tied_pin_problems, used_spare_problems

SETTINGS = [
    "core_aspect", "frozen_core_width", "frozen_core_height", "die_area_goal", "macro_halo", "macro_side_halo",
    "macro_spacing",
    "sram_master", "pins_west", "pins_east", "pins_north", "pins_south", "clock_port",
    "pin_layer_horizontal", "pin_layer_vertical", "scan_chain_count", "scan_hk_chain",
    "clock_gate_cells", "sync_first_stage_pattern", "signal_layers", "clock_layers",
    "top_routing_layer", "cell_lef", "sram_lef",
]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_LAYER = "TopMetal1"
UTILIZATION_CEILING = 0.80
CHAIN_SPREAD = 0.01


def read_settings(path, names=SETTINGS):
    """Source the flow's settings in tclsh and return the values this check needs."""
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in names)
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    caller = Path(sys.argv[0]).stem
    if result.returncode != 0:
        sys.exit(f"{caller}: FAIL cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    # tclsh goes on after an error in a script read from its input, so a
    # setting that is not set shows only as a missing line.
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"{caller}: FAIL {path} does not set {', '.join(missing)}")
    return values


def read_die_goal(path):
    """The locked goal on die_area_um2, in um2."""
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"cannot read {path}: {error}") from None
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or not isinstance(goals[0].get("max"), (int, float)):
        raise ValueError(f"{path} has {len(goals)} goals on die_area_um2, not one with a max")
    return float(goals[0]["max"])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, start, end):
    """The ';'-terminated statements between two section keywords of a DEF."""
    begin = re.search(rf"^{start}\b.*?;", text, re.M)
    finish = re.search(rf"^END {end}\b", text, re.M)
    if not begin or not finish:
        return []
    return text[begin.end():finish.start()].split(";")


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        self.row_steps = set()
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
            self.row_steps.add(step_x / self.dbu)

        self.components = {}
        self.status = {}
        for statement in statements(text, "COMPONENTS", "COMPONENTS"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
                self.status[unescape(name)] = status

        self.pins = {}
        for statement in statements(text, "PINS", "PINS"):
            head = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
            if not head:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[unescape(head.group(1))] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
            )

        self.nets = {}
        self.net_of = {}
        self.wire_layers = set()
        for statement in statements(text, "NETS", "NETS"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            net = unescape(head.group(1))
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
            self.nets[net] = connections
            for connection in connections:
                self.net_of[connection] = net
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        for statement in statements(text, "SPECIALNETS", "SPECIALNETS"):
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed (or routed) DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/cherbourg_vo.limits.toml", help="the locked limits, for the die goal")
    parser.add_argument("--used", help="the metal-only ECO's list of used spares")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        sys.exit(f"check_floorplan: {args.def_file} does not exist")
    try:
        die_goal = read_die_goal(args.limits)
    except ValueError as error:
        sys.exit(f"check_floorplan: FAIL limits: {error}")
    used = {}
    if args.used:
        try:
            used = read_used(args.used)
        except (OSError, ValueError) as error:
            sys.exit(f"check_floorplan: FAIL used spares: {error}")
    settings = read_settings(args.settings)
    sizes = read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])
    design = Design(args.def_file)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Settings
    if abs(float(settings["die_area_goal"]) - die_goal) > 0.5:
        fail(f"settings: die area goal {settings['die_area_goal']} um2, the locked goal {die_goal:.0f} um2")
    if abs(float(settings["core_aspect"]) - 1.5) > 1e-6:
        fail(f"settings: core aspect {settings['core_aspect']}, not 1.5 (3:2)")
    for name in ("signal_layers", "clock_layers", "top_routing_layer"):
        for layer in re.split(r"[-\s]+", settings[name]):
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
                fail(f"settings: {name} reaches {layer}")

    # Outline
    die_x1, die_y1, die_x2, die_y2 = design.die
    die_area = (die_x2 - die_x1) * (die_y2 - die_y1)
    if die_area > die_goal:
        fail(f"outline: die {die_area:.0f} um2 is over the goal of {die_goal:.0f} um2")
    if "sg13g2_inv_1" not in sizes:
        sys.exit("check_floorplan: FAIL the cell LEF has no sg13g2_inv_1, whose height is the row height")
    row_height = sizes["sg13g2_inv_1"][1]
    if not design.rows:
        fail("outline: the DEF has no rows")
        core = design.die
    else:
        core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)
    master = settings["sram_master"]
    macros = {name: value for name, value in design.components.items() if value[0].startswith("RM_IHPSG13")}
    # Rows are cut under the macros, which can stand in the core's corners, so
    # the core is the die less the smaller margin that the rows leave on each
    # axis. The floorplan keeps equal margins on opposite sides.
    margin_x = min(core[0] - die_x1, die_x2 - core[2])
    margin_y = min(core[1] - die_y1, die_y2 - core[3])
    core = (die_x1 + margin_x, die_y1 + margin_y, die_x2 - margin_x, die_y2 - margin_y)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    if abs(aspect - 1.5) > 0.02:
        fail(f"outline: core {core_width:.2f} x {core_height:.2f} um has an aspect of {aspect:.3f}, not 1.5")
    if len(design.row_steps) != 1:
        fail(f"outline: the rows have {len(design.row_steps)} site widths")
    else:
        site_width = next(iter(design.row_steps))
        sites, rows = core_width / site_width, core_height / row_height
        if abs(sites - round(sites)) > 1e-3 or abs(rows - round(rows)) > 1e-3:
            fail(f"outline: core {core_width:.2f} x {core_height:.2f} um is {sites:.2f} sites by {rows:.2f} rows, not whole")
    frozen = (float(settings["frozen_core_width"]), float(settings["frozen_core_height"]))
    if abs(core_width - frozen[0]) > 0.001 or abs(core_height - frozen[1]) > 0.001:
        fail(f"outline: core {core_width:.2f} x {core_height:.2f} um, not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")

    # Macros
    if len(macros) != 11:
        fail(f"macros: {len(macros)} SRAM instances, not 11")
    for name, (macro_master, x, y, orient) in sorted(macros.items()):
        if "512x64" in macro_master:
            fail(f"macros: {name} is a {macro_master}")
        elif macro_master != master:
            fail(f"macros: {name} is a {macro_master}, not {master}")
        if orient not in ("N", "FS"):
            fail(f"macros: {name} stands in orientation {orient}, not R0 (N) or MX (FS)")
    halo_x = float(settings["macro_side_halo"])
    halo_y = float(settings["macro_halo"])
    spacing = float(settings["macro_spacing"])
    boxes = {}
    for name, (macro_master, x, y, orient) in macros.items():
        width, height = sizes.get(macro_master, sizes.get(master))
        boxes[name] = (x, y, x + width, y + height)
    for name, box in sorted(boxes.items()):
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            fail(f"macros: {name} reaches outside the core")
    names = sorted(boxes)
    for first in range(len(names)):
        a = boxes[names[first]]
        for second in range(first + 1, len(names)):
            b = boxes[names[second]]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            # Side by side, the channel is macro_spacing wide. One above the
            # other, the pin-edge halo must stay clear of the other macro.
            if gap_y < 0 and gap_x < spacing - 0.5:
                fail(f"macros: {names[first]} and {names[second]} are {gap_x:.2f} um apart in x, less than {spacing} um")
            elif gap_x < 0 and gap_y < halo_y - 0.01:
                fail(f"macros: {names[first]} and {names[second]} are {gap_y:.2f} um apart in y, less than {halo_y} um")
            elif max(gap_x, gap_y) < spacing - 0.5:
                fail(f"macros: {names[first]} and {names[second]} are {max(gap_x, gap_y):.2f} um apart, less than {spacing} um")

    # Keep-outs and utilization
    cell_area = 0.0
    intruders = 0
    for name, (cell_master, x, y, orient) in design.components.items():
        if cell_master.startswith("RM_IHPSG13"):
            continue
        if cell_master not in sizes:
            fail(f"cells: {cell_master} of {name} is in no LEF")
            continue
        width, height = sizes[cell_master]
        if not cell_master.startswith("sg13g2_fill"):
            cell_area += width * height
        for box in boxes.values():
            if (x < box[2] + halo_x - 0.01 and x + width > box[0] - halo_x + 0.01
                    and y < box[3] + halo_y - 0.01 and y + height > box[1] - halo_y + 0.01):
                intruders += 1
                if intruders <= 5:
                    fail(f"keep-out: {name} lies within the halo of a macro ({halo_x} um in x, {halo_y} um in y)")
                break
    if intruders > 5:
        fail(f"keep-out: {intruders} cells in all lie within a macro halo")
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    if utilization > UTILIZATION_CEILING:
        fail(f"utilization: {utilization:.3f} of the core is over {UTILIZATION_CEILING:.2f}")

    # Pins
    sides = {"west": settings["pins_west"], "east": settings["pins_east"], "north": settings["pins_north"],
             "south": settings["pins_south"] + " " + settings["clock_port"]}
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    for pin, (layer, place) in sorted(design.pins.items()):
        if pin in ("VDD", "VSS"):
            if layer != TOP_LAYER:
                fail(f"pins: supply {pin} is on {layer}, not {TOP_LAYER}")
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        side = [edge for edge, patterns in sides.items() if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns.split())]
        if len(side) != 1:
            fail(f"pins: {pin} belongs to {len(side)} edges in the settings")
            continue
        side = side[0]
        if place is None:
            fail(f"pins: {pin} is not placed")
            continue
        x, y = place
        actual = {"west": abs(x - die_x1), "east": abs(x - die_x2), "south": abs(y - die_y1), "north": abs(y - die_y2)}
        if min(actual, key=actual.get) != side or actual[side] > 2.0:
            fail(f"pins: {pin} is at ({x:.1f}, {y:.1f}), not on the {side} edge")
        if layer != layers[side]:
            fail(f"pins: {pin} is on {layer}, not {layers[side]}")

    # Layers
    for layer in sorted(design.wire_layers):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            fail(f"layers: wires on {layer}, above {TOP_LAYER}")

    # Clock domains, traced back through buffers, inverters and clock gates
    gate_cells = settings["clock_gate_cells"].split()

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            master_name = design.components.get(inst, ("",))[0]
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"):
                return (inst, master_name)
        return None

    def trace(net, through_gates):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            inst, master_name = source
            if inst == "PIN":
                return master_name
            if through_gates and master_name in gate_cells:
                net = design.net_of.get((inst, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master_name):
                net = design.net_of.get((inst, "A"))
            else:
                return None
            if net is None:
                return None
        return None

    domain_cache = {}

    def domain(inst):
        net = design.net_of.get((inst, "CLK"))
        if net not in domain_cache:
            domain_cache[net] = trace(net, True) if net else None
        return domain_cache[net]

    # Clock gates
    gates = [name for name, value in design.components.items() if value[0] in gate_cells]
    for name in gates:
        net = design.net_of.get((name, "SCE"))
        if net is None or trace(net, False) != "scan_en":
            fail(f"scan: clock gate {name} has its test enable on {net}, not on scan_en")

    # Scan chains
    # Spare flops stand on no chain and are held to their tied pins below,
    # but a spare flop that the ECO used must stand on one.
    scan_flops = {name for name, value in design.components.items()
                  if re.match(r"sg13g2_sdf", value[0]) and (not is_spare(name) or name in used)}
    chain_count = int(settings["scan_chain_count"])
    hk_chain = int(settings["scan_hk_chain"])
    sync_pattern = re.compile(settings["sync_first_stage_pattern"])
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
    seen = set()
    lengths = {}

    def next_stage(net, chain):
        """Scan inputs and ports reached from a net through buffers and inverters, with their inversion."""
        found = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inverted = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin == f"scan_out[{chain}]":
                        found.append(("PIN", inverted))
                    continue
                master_name = design.components.get(inst, ("",))[0]
                if pin == "SCD":
                    found.append((inst, inverted))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|and2)", master_name):
                    queue.append((design.net_of.get((inst, "X")), inverted))
                elif pin == "A" and master_name.startswith("sg13g2_inv"):
                    queue.append((design.net_of.get((inst, "Y")), 1 - inverted))
        return found

    for chain in range(chain_count):
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ended = False
        for _ in range(len(scan_flops) + 1):
            found = next_stage(net, chain)
            if len(found) != 1 or found[0][1]:
                break
            inst = found[0][0]
            if inst == "PIN":
                ended = True
                break
            members.append(inst)
            net = design.net_of.get((inst, "Q"))
        if not ended:
            fail(f"scan: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        lengths[chain] = len(members)
        repeated = seen.intersection(members)
        if repeated:
            fail(f"scan: chain {chain} repeats {len(repeated)} flops of another chain")
        seen.update(members)
        domains = {domain(inst) for inst in members}
        expected = "hk_clk" if chain == hk_chain else "clk"
        if domains != {expected}:
            fail(f"scan: chain {chain} holds flops of {sorted(str(d) for d in domains)}, not of {expected} alone")
        if members and sync_pattern.search(members[-1]):
            fail(f"scan: chain {chain} ends on the synchronizer stage {members[-1]}")
    missing = scan_flops - seen
    if missing:
        fail(f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    core_lengths = [length for chain, length in lengths.items() if chain != hk_chain]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(1, CHAIN_SPREAD * max(core_lengths)):
        fail(f"scan: core chains hold {min(core_lengths)} to {max(core_lengths)} flops, not balanced")

    # Spare cells
    spares = {name: value[0] for name, value in design.components.items() if is_spare(name)}

    def tie_value(net):
        for inst, pin in design.nets.get(net, []):
            master_name = design.components.get(inst, ("",))[0]
            if master_name in TIE_CELLS and TIE_CELLS[master_name][0] == pin:
                return TIE_CELLS[master_name][1]
        return None

    def joined_net(name, pin):
        net = design.net_of.get((name, pin))
        return net if net is not None and len(design.nets.get(net, [])) > 1 else None

    cells = read_lef_cells([settings["cell_lef"]])
    unused = {name: master for name, master in spares.items() if name not in used}
    problems, _ = tied_pin_problems(unused, cells, lambda name, pin: design.net_of.get((name, pin)), tie_value)
    problems += used_spare_problems(used, spares, cells, joined_net, tie_value)
    for problem in problems[:10]:
        fail(f"spare: {problem}")
    if len(problems) > 10:
        fail(f"spare: {len(problems)} problems with spare pins in all")

    print(f"die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um ({die_area:.0f} um2, goal {die_goal:.0f} um2), "
          f"core {core_width:.2f} x {core_height:.2f} um, "
          f"utilization {utilization:.3f}, {len(macros)} macros, {len(design.pins)} pins, "
          f"{len(gates)} clock gates, chains {[lengths.get(chain) for chain in range(chain_count)]}, "
          f"{len(spares)} spare cells ({len(used)} used, {len(unused)} unused)")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all targets held")


if __name__ == "__main__":
    main()
