"""Spare-cell rules shared by the floorplan, scan and spare checks."""

import re
from pathlib import Path

PREFIX = "spare_"
NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)_(\d+)$")

# one group, as the architecture's section Release 2.0 lists it
GROUP = {
    "sg13g2_inv_1": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_a21oi_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_buf_2": 1,
    "sg13g2_sdfrbpq_1": 1,
}
HIGH_PINS = {"RESET_B"}
TIE_CELLS = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}


def is_spare(name):
    return name.startswith(PREFIX)


def read_lef_cells(paths):
    """Size and signal pins of every macro: {name: {"size": (w, h), "pins": {pin: (direction, (x, y))}}}.

    A pin's place is the centre of its first shape, in the macro's own frame.
    """
    cells = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                cells[macro] = {"size": (0.0, 0.0), "pins": {}}
                pin = None
            elif macro and words[0] == "SIZE" and len(words) >= 4 and pin is None:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                cells[macro]["pins"][pin] = ["INPUT", None, "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                cells[macro]["pins"][pin][0] = words[1]
            elif pin and words[0] == "USE":
                cells[macro]["pins"][pin][2] = words[1]
            elif pin and words[0] == "RECT" and cells[macro]["pins"][pin][1] is None:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                cells[macro]["pins"][pin][1] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    for cell in cells.values():
        cell["pins"] = {name: (direction, place) for name, (direction, place, use) in cell["pins"].items()
                        if use not in ("POWER", "GROUND")}
    return cells


def pin_place(cells, master, x, y, orient, pin):
    """Pin centre of a placed cell; DEF's N, S, FN and FS orientations."""
    width, height = cells[master]["size"]
    px, py = cells[master]["pins"][pin][1]
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return x + px, y + py


def read_used(path):
    """The metal-only ECO's list of used spares: {instance: (kind, what it serves)}.

    Each line gives the instance and its kind, then what the spare serves.
    Blank lines and lines that begin with '#' are skipped. A line that cannot
    be read raises ValueError, so that a damaged list never passes.
    """
    used = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        name = words[0].strip("{}").replace("\\", "")
        kind = words[1].strip("{}") if len(words) > 1 else ""
        if not kind.startswith("sg13g2_"):
            kind = f"sg13g2_{kind}"
        if not is_spare(name) or kind not in GROUP:
            raise ValueError(f"{path} line {number}: expected a spare instance and its kind, read '{text[:80]}'")
        if name in used:
            raise ValueError(f"{path} line {number}: {name} is listed twice")
        used[name] = (kind, " ".join(words[2:]))
    return used


def used_spare_problems(used, spares, cells, net_of, value_of):
    """Problems with the spares that the ECO lists as used.

    Each must be a spare cell of the layout, of the kind listed, drive a net
    from an output, and have at least one input off the tie nets. A used
    flop must also have its clock pin off the ties.
    """
    problems = []
    for name, (kind, served) in sorted(used.items()):
        master = spares.get(name)
        if master is None:
            problems.append(f"{name}: listed as used, but the layout has no such spare cell")
            continue
        if master != kind:
            problems.append(f"{name}: listed as used as {kind}, but it is {master}")
            continue
        if master not in cells:
            problems.append(f"{name}: {master} is in no LEF")
            continue
        pins = cells[master]["pins"]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "OUTPUT"]
        inputs = [pin for pin, (direction, _) in pins.items() if direction != "OUTPUT"]
        if not any(net_of(name, pin) is not None for pin in outputs):
            problems.append(f"{name}: listed as used, but its output {'/'.join(outputs)} is open")
        tied = [pin for pin in inputs if net_of(name, pin) is None or value_of(net_of(name, pin)) is not None]
        if len(tied) == len(inputs):
            problems.append(f"{name}: listed as used, but every input is still tied or loose")
        elif "CLK" in tied:
            problems.append(f"{name}: listed as used, but its clock pin CLK is still tied or loose")
    return problems


def tied_pin_problems(spares, cells, net_of, value_of):
    """Problems with the spare cells' pins, and one line a cell for the report.

    spares maps a name to its master, net_of(name, pin) gives a net or None,
    and value_of(net) gives "low", "high" or None for a net that no tie cell
    drives. Every input must be on a tie net, low but for RESET_B, and every
    output open.
    """
    problems = []
    lines = []
    for name in sorted(spares):
        master = spares[name]
        if master not in cells:
            problems.append(f"{name}: {master} is in no LEF")
            continue
        words = []
        for pin, (direction, place) in sorted(cells[master]["pins"].items()):
            net = net_of(name, pin)
            if direction == "OUTPUT":
                words.append(f"{pin}=open" if net is None else f"{pin}={net}")
                if net is not None:
                    problems.append(f"{name}: output {pin} drives {net}, not left open")
                continue
            expected = "high" if pin in HIGH_PINS else "low"
            value = value_of(net) if net is not None else None
            words.append(f"{pin}={value or 'loose'}")
            if net is None:
                problems.append(f"{name}: input {pin} is on no net, not tied {expected}")
            elif value != expected:
                problems.append(f"{name}: input {pin} is on {net}, not on a tie-{expected} net")
        lines.append(f"{name} {master} " + " ".join(words))
    return problems, lines
