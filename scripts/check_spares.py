#!/usr/bin/env python3
"""Report the spare-cell groups and shared tie cells of a placed or routed DEF, and fail on an incomplete or moved group, a loose spare pin, a cell too far from every group or a tie net over its limits (as tests/cases/floorplan/spare_groups_bad.def does). With --used, the spares that a metal-only ECO used are held to their new connections instead of their ties (spare_used_stray.def has an unused one off its tie), and with --start only the tie nets that the ECO changed are held to the tie limits (spare_used_far_tie.def breaks one)."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import Design, read_settings
from spare_cells import GROUP, NAME, TIE_CELLS, is_spare, pin_place, read_lef_cells, read_used, tied_pin_problems, used_spare_problems

SETTINGS = ["cell_lef", "sram_lef", "macro_halo", "spare_pitch_x", "spare_pitch_y", "spare_shift_limit",
            "tie_max_loads", "tie_max_distance", "tie_max_length"]
# Release 3.0's farthest cell from a group (output293 on its final DEF, 96.84
# um, which the release record rounds to 96.8). The 4.0 grid must keep every
# cell at least as close (the architecture, section Release 4.0, Spares and
# ECO).
GROUP_REACH = 96.84
ANTENNA_CELL = "sg13g2_antennanp"


def routed_lengths(path, wanted):
    """Wire length of each wanted net in a routed DEF, vias and patches aside."""
    text = Path(path).read_text()
    begin = re.search(r"^NETS\b.*?;", text, re.M)
    finish = re.search(r"^END NETS\b", text, re.M)
    lengths = {}
    if not begin or not finish:
        return lengths
    for statement in text[begin.end():finish.start()].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in wanted:
            continue
        total = 0
        for wire in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire.split("RECT")[0]):
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if last is not None:
                    total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        lengths[head.group(1).replace("\\", "")] = total
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", help="file for one line on each spare cell and its pins")
    parser.add_argument("--used", help="the metal-only ECO's list of used spares")
    parser.add_argument("--start", help="DEF that a metal-only ECO started from: tie nets with the same loads there keep its figures")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        sys.exit(f"check_spares: {args.def_file} does not exist")
    used = {}
    if args.used:
        try:
            used = read_used(args.used)
        except (OSError, ValueError) as error:
            sys.exit(f"check_spares: FAIL used spares: {error}")
    settings = read_settings(args.settings, SETTINGS)
    cells = read_lef_cells([settings["cell_lef"], settings["sram_lef"]])
    design = Design(args.def_file)
    dbu = design.dbu
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    if not design.rows:
        fail("the DEF has no rows")
        return finish(failures)
    row_height = cells["sg13g2_inv_1"]["size"][1]
    step = re.search(r"^ROW .* STEP (\d+) ", Path(args.def_file).read_text(), re.M)
    site_width = int(step.group(1)) / dbu
    group_width = sum(cells[master]["size"][0] * count for master, count in GROUP.items())
    core_x = min(row[0] for row in design.rows)
    core_y = min(row[1] for row in design.rows)
    spans = defaultdict(list)
    for x, y, x_end in design.rows:
        spans[round(y * dbu)].append((x, x_end))

    def box_of(name):
        master, x, y, orient = design.components[name]
        width, height = cells[master]["size"]
        return (x, y, x + width, y + height)

    def on_rows(x1, y1, x2, y2):
        """True if rows cover the box from end to end in every row it spans."""
        rows = round((y2 - y1) / row_height)
        for index in range(rows):
            row_y = round((y1 + index * row_height) * dbu)
            if not any(start <= x1 + 0.001 and x2 <= end + 0.001 for start, end in spans.get(row_y, [])):
                return False
        return True

    # Groups
    groups = defaultdict(list)
    for name, (master, x, y, orient) in design.components.items():
        if not is_spare(name):
            continue
        match = NAME.match(name)
        if not match or f"sg13g2_{match.group(3)}" != master:
            fail(f"group: {name} ({master}) does not follow spare_<column>_<row>_<kind>_<n>")
            continue
        groups[(int(match.group(1)), int(match.group(2)))].append(name)
        if design.status.get(name) != "FIXED":
            fail(f"group: {name} is {design.status.get(name)}, not FIXED")
    if not groups:
        fail("group: the DEF has no spare cells")

    pitch_x = float(settings["spare_pitch_x"])
    pitch_y = float(settings["spare_pitch_y"])
    shift_limit = float(settings["spare_shift_limit"])
    tolerance = row_height / 2 + 0.01
    boxes = {}
    moved = 0
    masters = Counter()
    for (column, row), names in sorted(groups.items()):
        label = f"{column},{row}"
        found = Counter(design.components[name][0] for name in names)
        masters.update(found)
        if found != Counter(GROUP):
            missing = Counter(GROUP) - found
            extra = found - Counter(GROUP)
            fail(f"group {label}: incomplete, missing {dict(missing)}, extra {dict(extra)}")
        cell_boxes = [box_of(name) for name in names]
        box = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
               max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
        boxes[(column, row)] = box
        width, height = box[2] - box[0], box[3] - box[1]
        if height > 2 * row_height + 0.01 or width > group_width + 0.01:
            fail(f"group {label}: its cells spread over {width:.1f} x {height:.1f} um, not one block")
            continue

        # A group lies at its grid point, or moves along one axis, within the
        # limit, where the point itself is off the rows.
        grid_x = core_x + (column + 0.5) * pitch_x
        grid_y = core_y + (row + 0.5) * pitch_y
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        dx, dy = centre_x - grid_x, centre_y - grid_y
        if abs(dx) <= tolerance and abs(dy) <= tolerance:
            continue
        moved += 1
        home_x = core_x + math.floor((grid_x - width / 2 - core_x) / site_width + 0.5) * site_width
        home_y = core_y + math.floor((grid_y - height / 2 - core_y) / row_height + 0.5) * row_height
        if on_rows(home_x, home_y, home_x + width, home_y + height):
            fail(f"group {label}: {math.hypot(dx, dy):.1f} um off its grid point ({grid_x:.1f}, {grid_y:.1f}), which is free")
        elif min(abs(dx), abs(dy)) > tolerance or max(abs(dx), abs(dy)) > shift_limit + tolerance:
            fail(f"group {label}: moved ({dx:.1f}, {dy:.1f}) um from its grid point, more than {shift_limit} um along one axis")

    # Tied pins
    spares = {name: design.components[name][0] for names in groups.values() for name in names}

    def tie_value(net):
        for inst, pin in design.nets.get(net, []):
            master_name = design.components.get(inst, ("",))[0]
            if master_name in TIE_CELLS and TIE_CELLS[master_name][0] == pin:
                return TIE_CELLS[master_name][1]
        return None

    def joined_net(name, pin):
        """The pin's net, or None where the net joins nothing else."""
        net = design.net_of.get((name, pin))
        return net if net is not None and len(design.nets.get(net, [])) > 1 else None

    unused = {name: master for name, master in spares.items() if name not in used}
    problems, lines = tied_pin_problems(unused, cells, lambda name, pin: design.net_of.get((name, pin)), tie_value)
    problems += used_spare_problems(used, spares, cells, joined_net, tie_value)
    for problem in problems[:10]:
        fail(f"pins: {problem}")
    if len(problems) > 10:
        fail(f"pins: {len(problems)} problems in all")
    for name, (kind, served) in sorted(used.items()):
        if name in spares and kind in cells:
            pins = " ".join(f"{pin}={design.net_of.get((name, pin)) or 'open'}" for pin in sorted(cells[kind]["pins"]))
            lines.append(f"{name} {kind} used for {served or 'an unnamed purpose'} {pins}")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    inputs = sum(1 for name in unused for direction, _ in cells[unused[name]]["pins"].values() if direction != "OUTPUT")
    outputs = sum(1 for name in unused for direction, _ in cells[unused[name]]["pins"].values() if direction == "OUTPUT")

    # Reach: every other cell's centre to the nearest group's box
    buckets = defaultdict(list)
    for key, box in boxes.items():
        buckets[(int((box[0] + box[2]) / 2 // pitch_x), int((box[1] + box[3]) / 2 // pitch_y))].append(box)
    farthest = (0.0, None)
    for name, (master, x, y, orient) in design.components.items():
        if is_spare(name) or master.startswith("sg13g2_fill") or master not in cells or master.startswith("RM_"):
            continue
        width, height = cells[master]["size"]
        cx, cy = x + width / 2, y + height / 2
        column, row = int(cx // pitch_x), int(cy // pitch_y)
        near = [box for i in range(-2, 3) for j in range(-2, 3) for box in buckets.get((column + i, row + j), [])]
        best = min((math.hypot(max(b[0] - cx, 0, cx - b[2]), max(b[1] - cy, 0, cy - b[3])) for b in near or boxes.values()),
                   default=math.inf)
        if best > farthest[0]:
            farthest = (best, name)
    # to one database unit
    if farthest[0] > GROUP_REACH + 1 / dbu:
        fail(f"reach: {farthest[1]} is {farthest[0]:.2f} um from the nearest spare group, over {GROUP_REACH:.2f} um")

    # Shared tie cells
    max_loads = int(settings["tie_max_loads"])
    max_distance = float(settings["tie_max_distance"])
    max_length = float(settings["tie_max_length"])
    halo = float(settings["macro_halo"])
    ties = {name: value[0] for name, value in design.components.items() if value[0] in TIE_CELLS}
    worst = {"loads": 0, "distance": 0.0, "macro": 0.0, "length": 0.0}
    tie_failures = []

    # A metal-only ECO moves no cell, so it cannot mend a tie net that it
    # left as the start layout has it. Such a net's excess is reported as
    # the start's, and only the nets whose loads the ECO changed are held to
    # the limits.
    start_loads = {}
    if args.start:
        if not Path(args.start).is_file():
            sys.exit(f"check_spares: {args.start} does not exist")
        start = Design(args.start)
        for name in ties:
            master = start.components.get(name, ("",))[0]
            if master in TIE_CELLS:
                net = start.net_of.get((name, TIE_CELLS[master][0]))
                start_loads[name] = {load for load in start.nets.get(net, []) if load[0] != name
                                     and start.components.get(load[0], ("",))[0] != ANTENNA_CELL}
    inherited = []
    changed_ties = 0
    tie_nets = {}
    emptied = 0
    for name, master in ties.items():
        pin = TIE_CELLS[master][0]
        net = design.net_of.get((name, pin))
        # A tie cell whose every load was a spare that the ECO used stays in
        # place and drives nothing, since no cell may be removed.
        if used and (net is None or len(design.nets.get(net, [])) < 2):
            emptied += 1
            continue
        if net is None:
            tie_failures.append(f"{name} drives nothing")
            continue
        tie_nets[net] = name
        tie_x, tie_y = pin_place(cells, master, *design.components[name][1:], pin)
        xs, ys = [tie_x], [tie_y]
        loads = [(inst, load_pin) for inst, load_pin in design.nets[net] if (inst, load_pin) != (name, pin)]
        distance = macro_distance = 0.0
        for inst, load_pin in list(loads):
            if inst == "PIN":
                tie_failures.append(f"{net} reaches port {load_pin}")
                continue
            load_master, x, y, orient = design.components[inst]
            # The routing stage puts a diode beside each SRAM input, which is
            # no load of the tie.
            if load_master == ANTENNA_CELL:
                loads.remove((inst, load_pin))
                continue
            px, py = pin_place(cells, load_master, x, y, orient, load_pin)
            xs.append(px)
            ys.append(py)
            gap = math.hypot(px - tie_x, py - tie_y)
            if load_master.startswith("RM_"):
                macro_distance = max(macro_distance, gap)
            else:
                distance = max(distance, gap)
        length = max(xs) - min(xs) + max(ys) - min(ys)
        worst = {"loads": max(worst["loads"], len(loads)), "distance": max(worst["distance"], distance),
                 "macro": max(worst["macro"], macro_distance), "length": max(worst["length"], length)}
        as_started = args.start and start_loads.get(name) == set(loads)
        if args.start and not as_started:
            changed_ties += 1
        found = inherited if as_started else tie_failures
        if len(loads) > max_loads:
            found.append(f"{net} has {len(loads)} loads, over {max_loads}")
        if distance > max_distance or macro_distance > max_distance + halo:
            found.append(f"{net} reaches a load {max(distance, macro_distance):.1f} um from its tie cell")
        if length > max_length:
            found.append(f"{net} is {length:.1f} um long by half perimeter, over {max_length:.0f} um")
    for problem in tie_failures[:10]:
        fail(f"ties: {problem}")
    if len(tie_failures) > 10:
        fail(f"ties: {len(tie_failures)} problems in all")

    print(f"spare groups: {len(groups)}, {moved} of them moved off a halo; cells: {sum(masters.values())} "
          f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    used_kinds = Counter(kind for kind, _ in used.values())
    print(f"spare cells: {len(used)} used ({', '.join(f'{count} {kind}' for kind, count in sorted(used_kinds.items())) or 'none'}), "
          f"{len(unused)} unused")
    print(f"spare pins of the unused cells: {inputs} inputs, {outputs} outputs; {len(problems)} problems; "
          f"list in {args.report or '(not written)'}")
    print(f"reach: farthest cell {farthest[1]} at {farthest[0]:.2f} um from a group (limit {GROUP_REACH:.2f} um)")
    print(f"ties: {len(ties)} tie cells, at most {worst['loads']} loads, farthest load {worst['distance']:.1f} um "
          f"(SRAM pins {worst['macro']:.1f} um), longest net {worst['length']:.1f} um by half perimeter")
    if used:
        print(f"ties: {emptied} tie cells drive nothing since the ECO used all their loads")
    if args.start:
        print(f"ties: {changed_ties} tie nets changed from {args.start} and held to the limits, the others as there")
        for problem in inherited:
            print(f"ties: over a limit as in the start layout, {problem}")
    routed = routed_lengths(args.def_file, set(tie_nets))
    if routed and any(routed.values()):
        longest = max(routed, key=routed.get)
        over = sum(1 for length in routed.values() if length / dbu > max_length)
        print(f"ties: longest routed tie net {longest} with {routed[longest] / dbu:.1f} um of wire, "
              f"{over} of {len(routed)} with over {max_length:.0f} um (diode branches included)")
    return finish(failures)


def finish(failures):
    if failures:
        print(f"check_spares: {len(failures)} failures")
        sys.exit(1)
    print("check_spares: spare groups and tie cells as required")


if __name__ == "__main__":
    main()
