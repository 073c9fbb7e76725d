#!/usr/bin/env python3
"""Write the block's edge from a DEF as a summary, or compare a DEF with a summary. Either way every signal pin must stand clear of the macros near its side and two tracks from its neighbours on the same layer (tests/cases/floorplan/edge_pin_front.def breaks both)."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

from check_floorplan import read_lef_sizes, read_settings

SCRIPT = "scripts/check_edge.py"
SHOWN = 6
# Every component whose master is not a standard cell of the kit is a macro.
CELL_MASTER = re.compile(r"^sg13g2_")
SIDES = ("west", "east", "south", "north")
SETTINGS = ["track_pitch_x", "track_pitch_y", "sram_lef"]
# A pin stands in front of a macro when the macro's near edge lies within
# this distance of the pin's side and their spans along the side overlap.
# The spans are not widened by the halo, because the clock pin stands in the
# 10.08 um channel between two macros of the south row.
FRONT_DEPTH_UM = 80.0
SWAPPED = ("E", "W", "FE", "FW")

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class EdgeError(Exception):
    pass


# DEF reading

def statements(source, first_line):
    """The ';'-ended statements of a DEF section, up to its END line."""
    name = first_line.split()[0]
    pending = ""
    for line in source:
        stripped = line.strip()
        if stripped.startswith("END " + name):
            if pending.strip():
                raise EdgeError(f"section {name} ends inside a statement")
            return
        pending += " " + stripped
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            if statement.strip():
                yield statement.split()
    raise EdgeError(f"section {name} has no end")


def numbers(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


def read_pin(words):
    """Name, direction, use and ports of a PINS statement; a port is (shapes, place)."""
    name = words[1]
    direction = use = None
    ports = []
    shapes = []
    place = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" or word in ("NET", "SPECIAL"):
            index += 2 if word == "NET" else 1
            continue
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word == "PORT":
            if shapes or place:
                ports.append((shapes, place))
            shapes, place = [], None
        elif word in ("LAYER", "POLYGON", "VIA"):
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            shapes.append([word, words[index + 1]] + [one for one in words[index + 2:end] if one not in ("(", ")")])
            index = end
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = numbers(words[index + 1:index + 5])[:2]
            place = (x, y, words[index + 5])
            index += 6
            continue
        index += 1
    if shapes or place:
        ports.append((shapes, place))
    if direction is None or not ports:
        raise EdgeError(f"pin {name} has no direction or no port")
    return name, direction, use or "SIGNAL", ports


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise EdgeError(f"{path} is missing")
    edge = {"design": None, "units": None, "die": None, "rows": {}, "pins": [], "macros": []}
    counts = {}
    with path.open(errors="replace") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) > 1:
                edge["design"] = words[1]
            elif keyword == "UNITS":
                edge["units"] = numbers(words)[0]
            elif keyword == "DIEAREA":
                edge["die"] = numbers(words)
            elif keyword == "ROW":
                site, x, y = words[2], int(words[3]), int(words[4])
                low_x, low_y = edge["rows"].get(site, (x, y))
                edge["rows"][site] = (min(low_x, x), min(low_y, y))
            elif keyword == "COMPONENTS":
                counts["COMPONENTS"] = numbers(words)[0]
                found = 0
                for statement in statements(source, line):
                    found += 1
                    name, master = statement[1], statement[2]
                    if CELL_MASTER.match(master):
                        continue
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                            x, y = numbers(statement[index + 1:index + 5])[:2]
                            edge["macros"].append((name, master, x, y, statement[index + 5]))
                            break
                    else:
                        raise EdgeError(f"macro {name} is not placed")
                if found != counts["COMPONENTS"]:
                    raise EdgeError(f"COMPONENTS announces {counts['COMPONENTS']} components and holds {found}")
            elif keyword == "PINS":
                counts["PINS"] = numbers(words)[0]
                for statement in statements(source, line):
                    edge["pins"].append(read_pin(statement))
                if len(edge["pins"]) != counts["PINS"]:
                    raise EdgeError(f"PINS announces {counts['PINS']} pins and holds {len(edge['pins'])}")
            if "PINS" in counts and "COMPONENTS" in counts:
                break
    for part, label in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA"), ("rows", "ROW"), ("pins", "PINS")):
        if not edge[part]:
            raise EdgeError(f"{path} has no {label}")
    if "COMPONENTS" not in counts:
        raise EdgeError(f"{path} has no COMPONENTS")
    return edge


# Summary

def die_box(edge):
    die = edge["die"]
    return min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2])


def side_shape(edge, shapes, place):
    """The die side that a port's rectangles touch, with the touching shape's layer and span along the side."""
    low_x, low_y, high_x, high_y = die_box(edge)
    x0, y0, orient = place
    for shape in shapes:
        if shape[0] != "LAYER":
            continue
        points = [int(word) for word in shape[2:] if re.fullmatch(r"-?\d+", word)][-4:]
        corners = [ORIENT[orient](x, y) for x, y in (points[0:2], points[2:4])]
        xs = [x0 + x for x, _ in corners]
        ys = [y0 + y for _, y in corners]
        touches = {"west": min(xs) <= low_x, "east": max(xs) >= high_x,
                   "south": min(ys) <= low_y, "north": max(ys) >= high_y}
        for side in SIDES:
            if touches[side]:
                span = (min(ys), max(ys)) if side in ("west", "east") else (min(xs), max(xs))
                return side, shape[1], span
    return None, None, None


def side_of(edge, shapes, place):
    """The die side that a port's rectangles touch, and the port's centre along it."""
    side, _, span = side_shape(edge, shapes, place)
    return side, None if span is None else (span[0] + span[1]) / 2


# Pin rules

def macro_boxes(edge, sizes):
    """Each macro's box in DEF units, from its place, orientation and the LEF's size."""
    boxes = {}
    for name, master, x, y, orient in edge["macros"]:
        if master not in sizes:
            raise EdgeError(f"macro {name} is a {master}, whose size no LEF gives")
        width, height = (round(value * edge["units"]) for value in sizes[master])
        if orient in SWAPPED:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def pin_problems(edge, boxes, pitch_x, pitch_y):
    """Signal pins in front of a macro, and pins of one side and layer closer than two tracks."""
    low_x, low_y, high_x, high_y = die_box(edge)
    units = edge["units"]
    depth = FRONT_DEPTH_UM * units
    found = []
    lined = {}
    for name, _, use, ports in sorted(edge["pins"]):
        if use in ("POWER", "GROUND"):
            continue
        for shapes, place in ports:
            if place is None:
                continue
            side, layer, span = side_shape(edge, shapes, place)
            if side is None:
                continue
            lined.setdefault((side, layer), []).append(((span[0] + span[1]) / 2, name))
            for macro, (x1, y1, x2, y2) in sorted(boxes.items()):
                distance = {"west": x1 - low_x, "east": high_x - x2, "south": y1 - low_y, "north": high_y - y2}[side]
                along = (y1, y2) if side in ("west", "east") else (x1, x2)
                if distance <= depth and span[0] < along[1] and span[1] > along[0]:
                    found.append(("front", f"pin {name} on the {side} side, {span[0] / units:.3f} to {span[1] / units:.3f} um, "
                                           f"stands in front of macro {macro}, {along[0] / units:.3f} to {along[1] / units:.3f} um "
                                           f"and {distance / units:.2f} um from the side"))
    for (side, layer), centres in sorted(lined.items()):
        pitch = pitch_y if side in ("west", "east") else pitch_x
        least = 2 * round(pitch * units)
        centres.sort()
        for (first, first_name), (second, second_name) in zip(centres, centres[1:]):
            if second - first < least:
                found.append(("pitch", f"pins {first_name} and {second_name} on the {side} side on {layer} are "
                                       f"{(second - first) / units:.3f} um apart, under two tracks ({least / units:.3f} um)"))
    return found, {side: sum(len(centres) for (one, _), centres in lined.items() if one == side) for side in SIDES}


def check_pins(edge, settings_path):
    settings = read_settings(settings_path, SETTINGS)
    sizes = read_lef_sizes([settings["sram_lef"]]) if edge["macros"] else {}
    boxes = macro_boxes(edge, sizes)
    return pin_problems(edge, boxes, float(settings["track_pitch_x"]), float(settings["track_pitch_y"]))


def summary_lines(edge):
    lines = [f"design {edge['design']}", f"units {edge['units']}", "die " + " ".join(str(value) for value in edge["die"])]
    for site, (x, y) in sorted(edge["rows"].items()):
        lines.append(f"rows {site} {x} {y}")
    for name, master, x, y, orient in sorted(edge["macros"]):
        lines.append(f"macro {name} {master} {x} {y} {orient}")
    sides = {side: [] for side in SIDES}
    for name, direction, use, ports in sorted(edge["pins"]):
        lines.append(f"port {name} {direction} {use}")
        for number, (shapes, place) in enumerate(ports, 1):
            for shape in shapes:
                lines.append(f"shape {name} {number} " + " ".join(shape))
            if place is None:
                raise EdgeError(f"port {number} of pin {name} is not placed")
            lines.append(f"place {name} {number} {place[0]} {place[1]} {place[2]}")
            side, along = side_of(edge, shapes, place)
            if side:
                sides[side].append((along, name, number))
    for side in SIDES:
        for index, (_, name, number) in enumerate(sorted(sides[side]), 1):
            lines.append(f"order {side} {index} {name}" + (f" {number}" if number > 1 else ""))
    return lines


# Lines that name the same thing have the same key, so that a change reads
# as one difference rather than a line gone and a line new.
KEY_WORDS = {"design": 1, "units": 1, "die": 1, "rows": 2, "port": 2, "place": 3, "order": 3, "macro": 2,
             "pin": 2, "size": 1}


def keyed(lines):
    table = {}
    for line in lines:
        words = line.split()
        width = KEY_WORDS.get(words[0], len(words))
        table.setdefault(" ".join(words[:width]), []).append(" ".join(words[width:]))
    return table


def header(script, source, commit):
    digest = hashlib.sha256()
    with open(source, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return (f"# Generated by {script} from {source} at commit {commit} (SHA-256 {digest.hexdigest()[:16]}), "
            "not to be edited by hand")


def write_summary(path, first_line, lines):
    Path(path).write_text(first_line + "\n" + "\n".join(lines) + "\n")


def read_summary(path, script, required):
    """First line and lines of a summary written by script, which must hold each kind in required."""
    path = Path(path)
    if not path.is_file():
        raise EdgeError(f"summary {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# Generated by {script} "):
        raise EdgeError(f"{path} was not generated by {script}")
    body = [line for line in lines[1:] if line.strip() and not line.startswith("#")]
    kinds = {line.split()[0] for line in body}
    missing = [kind for kind in required if kind not in kinds]
    if missing:
        raise EdgeError(f"summary {path} has no {', '.join(missing)} lines")
    return lines[0], body


def differences(reference, candidate, reference_name, candidate_name):
    """Readable differences between two lists of summary lines, in the reference's order."""
    first, second = keyed(reference), keyed(candidate)
    keys = list(first) + [key for key in second if key not in first]
    # A shape that moved is a line gone and a line new, so the lines of one
    # kind and name are listed together.
    groups = {}
    for key in keys:
        groups.setdefault(" ".join(key.split()[:2]), len(groups))
    keys.sort(key=lambda key: groups[" ".join(key.split()[:2])])
    found = []
    for key in keys:
        one, two = sorted(first.get(key, [])), sorted(second.get(key, []))
        if one == two:
            continue
        kind = key.split()[0]
        if not two:
            found.append((kind, f"{' '.join([key] + one).strip()}: only in {reference_name}"))
        elif not one:
            found.append((kind, f"{' '.join([key] + two).strip()}: only in {candidate_name}"))
        else:
            found.append((kind, f"{key}: {' / '.join(one)} in {reference_name}, {' / '.join(two)} in {candidate_name}"))
    return found


def report(found, title, noun="difference"):
    if found:
        kinds = {}
        for kind, _ in found:
            kinds[kind] = kinds.get(kind, 0) + 1
        noun = noun if len(found) == 1 else noun + "s"
        print(f"FAIL {title}: {len(found)} {noun} (" + ", ".join(f"{kind} {count}" for kind, count in kinds.items()) + ")")
        for _, line in found[:SHOWN]:
            print(f"  {line}")
        if len(found) > SHOWN:
            print(f"  and {len(found) - SHOWN} more")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("summary", nargs="?", help="summary to compare the DEF with")
    parser.add_argument("--write", metavar="FILE", help="write the DEF's summary to FILE instead")
    parser.add_argument("--commit", help="commit that the DEF was made from, for the summary's first line")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the layout's settings, for track pitches and the SRAM's LEF")
    args = parser.parse_args()
    if bool(args.summary) == bool(args.write) or (args.write and not args.commit):
        parser.error("give either a summary to compare with, or --write FILE with --commit")
    try:
        edge = read_def(args.def_file)
        lines = summary_lines(edge)
        problems, on_sides = check_pins(edge, args.settings)
        counts = ", ".join(f"{side} {on_sides[side]}" for side in SIDES)
        if args.write:
            if report(problems, "pins", "finding"):
                print(f"check_edge: {args.write} not written")
                return 1
            write_summary(args.write, header(SCRIPT, args.def_file, args.commit), lines)
            print(f"check_edge: wrote {args.write}, {len(lines)} lines, {len(edge['pins'])} ports ({counts} on the sides), "
                  f"{len(edge['macros'])} macros")
            return 0
        first, expected = read_summary(args.summary, SCRIPT, ("design", "die", "rows", "port", "place", "order", "macro"))
        print(f"check_edge: {args.def_file} against {args.summary}")
        print(f"check_edge: {first[2:]}")
        found = differences(expected, lines, "the summary", "the DEF")
    except (EdgeError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL edge: {error}")
        return 1
    if report(found, "edge") | report(problems, "pins", "finding"):
        return 1
    print(f"PASS edge: {len(edge['pins'])} ports ({counts} on the sides), {len(edge['macros'])} macros, "
          f"die and rows as in the summary, no signal pin in front of a macro or under two tracks from its neighbour")
    return 0


if __name__ == "__main__":
    sys.exit(main())
