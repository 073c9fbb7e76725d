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
