#!/usr/bin/env python3
"""Writes the small layouts on which make metal-spacing-cases runs scripts/metal_spacing.py.

Every case is a cell TOP with M2 (20/0) and M3 (30/0) wires 18 nm wide, in the kit's database unit:
  good        M3 wires 18 nm apart side by side, and a wire's end 20 nm from another's side
  short_edge  a wire's end (an 18 nm edge) 12 nm from another wire's side, which the kit's deck does not report
  long_edge   two wires side by side 14 nm apart
  corner      two wires whose corners are 12 nm apart
  no_layer    M2 alone
  truncated   the first half of good.gds
"""
import sys

import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)


def layout_with(shapes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")
    for (number, datatype), (x1, y1, x2, y2) in shapes:
        index = layout.layer(number, datatype)
        top.shapes(index).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    return layout


# boxes in nm
M2_WIRE = (M2, (0, 0, 2000, 18))
CASES = {
    "good": [M2_WIRE, (M3, (0, 0, 18, 2000)), (M3, (36, 0, 54, 2000)), (M3, (200, 0, 218, 1000)),
             (M3, (100, 1020, 1000, 1038))],
    "short_edge": [M2_WIRE, (M3, (0, 0, 18, 2000)), (M3, (200, 0, 218, 1000)), (M3, (100, 1012, 1000, 1030))],
    "long_edge": [M2_WIRE, (M3, (0, 0, 18, 2000)), (M3, (32, 0, 50, 2000))],
    "corner": [M2_WIRE, (M3, (0, 0, 18, 1000)), (M3, (26, 1009, 44, 2000))],
    "no_layer": [M2_WIRE],
}


def main(folder):
    for name, shapes in CASES.items():
        layout_with(shapes).write(f"{folder}/{name}.gds")
    with open(f"{folder}/good.gds", "rb") as file:
        data = file.read()
    with open(f"{folder}/truncated.gds", "wb") as file:
        file.write(data[:len(data) // 2])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
