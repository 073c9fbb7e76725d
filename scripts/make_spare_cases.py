#!/usr/bin/env python3
"""Write the small placed DEFs that the spare and floorplan checks are tried on: one good, one with bad groups, one with a loose spare pin, and two in which a metal-only ECO used spares, with their list of used spares."""

import argparse
import math
from pathlib import Path

DBU = 1000
SITE = 0.48
ROW = 3.78
CORE_X = 10.08
CORE_Y = 11.34
SITES = 618
ROWS = 76
PITCH_X = 148.32
PITCH_Y = 143.64

# a group's two rows, lower first, with each cell's width and its pins tied low and high
LOWER = [("sg13g2_sdfrbpq_1", 16.8, ["CLK", "D", "SCD", "SCE"], ["RESET_B"]), ("sg13g2_mux2_1", 4.8, ["A0", "A1", "S"], [])]
UPPER = [("sg13g2_inv_1", 1.44, ["A"], []), ("sg13g2_inv_1", 1.44, ["A"], []),
         ("sg13g2_nand2_1", 1.92, ["A", "B"], []), ("sg13g2_nand2_1", 1.92, ["A", "B"], []),
         ("sg13g2_nor2_1", 1.92, ["A", "B"], []), ("sg13g2_nor2_1", 1.92, ["A", "B"], []),
         ("sg13g2_a21oi_1", 2.4, ["A1", "A2", "B1"], []), ("sg13g2_xor2_1", 3.84, ["A", "B"], []),
         ("sg13g2_buf_2", 2.4, ["A"], [])]
GROUP_WIDTH = 21.6
TIE_WIDTH = 1.92

# In the used cases the ECO takes group 0,0's flop and a NAND2 for a flag fed
# from two corner cells; in used_stray an unused inverter's input has also
# left its tie, and in used_far_tie the input of a corner cell far from the
# group joins one of its tie nets.
USED_NETS = {
    "odo_a": ["( logic_0 Y )", "( spare_0_0_nand2_1_0 A )"],
    "odo_b": ["( logic_1 Y )", "( spare_0_0_nand2_1_0 B )"],
    "drop_term": ["( spare_0_0_nand2_1_0 Y )", "( spare_0_0_sdfrbpq_1_0 D )"],
    "leaf_clock": ["( logic_3 Y )", "( spare_0_0_sdfrbpq_1_0 CLK )"],
    "drop_seen": ["( spare_0_0_sdfrbpq_1_0 Q )", "( logic_2 A )"],
}
USED_LIST = ["spare_0_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 drop_seen", "spare_0_0_nand2_1_0 sg13g2_nand2_1 drop_term"]


def snap(value, origin, step):
    return origin + math.floor((value - origin) / step + 0.5) * step


def dbu(value):
    return int(round(value * DBU))


def orient(y):
    return "N" if round((y - CORE_Y) / ROW) % 2 == 0 else "FS"


def group(column, row, variant, components, nets):
    """Cells, ties and tie nets of one group; bad groups are moved or short of a cell."""
    x0 = snap(CORE_X + (column + 0.5) * PITCH_X - GROUP_WIDTH / 2, CORE_X, SITE)
    y0 = snap(CORE_Y + (row + 0.5) * PITCH_Y - ROW, CORE_Y, ROW)
    if variant == "groups_bad" and (column, row) == (1, 0):
        x0 += 19.68
    low_pins = []
    high_pins = []
    counts = {}
    for level, cells in enumerate((LOWER, UPPER)):
        x = x0
        y = y0 + level * ROW
        for master, width, lows, highs in cells:
            kind = master.removeprefix("sg13g2_")
            index = counts.get(kind, 0)
            counts[kind] = index + 1
            name = f"spare_{column}_{row}_{kind}_{index}"
            if not (variant == "groups_bad" and (column, row) == (0, 1) and kind == "xor2_1"):
                components.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient(y)} ;")
                for pin in lows:
                    connection = f"( {name} {pin} )"
                    if variant == "loose_pin" and (column, row) == (0, 0) and pin == "SCE":
                        continue
                    if variant.startswith("used") and any(connection in pins for pins in USED_NETS.values()):
                        continue
                    if variant == "used_stray" and name == "spare_0_0_inv_1_0":
                        continue
                    low_pins.append(connection)
                high_pins += [f"( {name} {pin} )" for pin in highs]
            x += width

    # three tie-low cells and one tie-high east of the group
    ties = [("tie_low", 0, 0), ("tie_low", 1, 0), ("tie_low", 0, 1), ("tie_high", 1, 1)]
    for index, (kind, step, level) in enumerate(ties):
        name = f"{kind}_{column}_{row}_{index}"
        master = "sg13g2_tielo" if kind == "tie_low" else "sg13g2_tiehi"
        y = y0 + level * ROW
        components.append(f"    - {name} {master} + PLACED ( {dbu(x0 + GROUP_WIDTH + SITE + step * TIE_WIDTH)} {dbu(y)} ) {orient(y)} ;")
    if variant == "used_far_tie" and (column, row) == (0, 0):
        low_pins.insert(0, "( logic_0 A )")
    cuts = [0, 9, 16, 23] if variant == "groups_bad" and (column, row) == (0, 0) else [0, 8, 16, 23]
    for index in range(3):
        pins = " ".join(low_pins[cuts[index]:cuts[index + 1]])
        nets.append(f"    - tie_low_{column}_{row}_{index}_net ( tie_low_{column}_{row}_{index} L_LO ) {pins} + USE SIGNAL ;")
    nets.append(f"    - tie_high_{column}_{row}_3_net ( tie_high_{column}_{row}_3 L_HI ) {' '.join(high_pins)} + USE SIGNAL ;")


def placed_def(variant):
    """variant: good, groups_bad (group 1,0 moved off a free grid point, group 0,1 without its XOR,
    group 1,1 left out, nine loads on a tie of group 0,0), loose_pin (the scan enable of flop 0,0
    on no net), used, used_stray or used_far_tie."""
    components = []
    nets = []
    for column in range(2):
        for row in range(2):
            if variant == "groups_bad" and (column, row) == (1, 1):
                continue
            group(column, row, variant, components, nets)
    if variant.startswith("used"):
        for net, pins in USED_NETS.items():
            if variant == "used_stray" and net == "odo_a":
                pins = pins + ["( spare_0_0_inv_1_0 A )"]
            nets.append(f"    - {net} {' '.join(pins)} + USE SIGNAL ;")

    # a logic cell in each corner of the core
    top_y = CORE_Y + (ROWS - 1) * ROW
    right_x = CORE_X + (SITES - 3) * SITE
    for index, (x, y) in enumerate([(CORE_X, CORE_Y), (right_x, CORE_Y), (CORE_X, top_y), (right_x, top_y)]):
        components.append(f"    - logic_{index} sg13g2_inv_1 + PLACED ( {dbu(x)} {dbu(y)} ) {orient(y)} ;")

    width = 2 * CORE_X + SITES * SITE
    height = 2 * CORE_Y + ROWS * ROW
    lines = [f"# Generated by scripts/make_spare_cases.py: spare check case '{variant}'",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cherbourg_vo ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;", ""]
    for row in range(ROWS):
        y = CORE_Y + row * ROW
        lines.append(f"ROW ROW_{row} CoreSite {dbu(CORE_X)} {dbu(y)} {orient(y)} DO {SITES} BY 1 STEP {dbu(SITE)} 0 ;")
    lines += ["", f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", ""]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/floorplan")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for variant in ("good", "groups_bad", "loose_pin", "used", "used_stray", "used_far_tie"):
        (out / f"spare_{variant}.def").write_text(placed_def(variant))
    (out / "spare_used.txt").write_text("# Generated by scripts/make_spare_cases.py: used spares of the cases used, used_stray and used_far_tie\n"
                                        + "\n".join(USED_LIST) + "\n")


if __name__ == "__main__":
    main()
