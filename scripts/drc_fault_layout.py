#!/usr/bin/env python3
# Latch-up fault layout

import sys

import klayout.db as db


def main():
    path, tie_end = sys.argv[1], float(sys.argv[2])
    substrate = len(sys.argv) > 3 and sys.argv[3] == "substrate"
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pfu")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    # Draw a transistor beside an abutted tie that has no contact of its own
    # The tie runs from x = 5 um to tie_end, and the transistor's contact at
    # x = 2 um covers it to about 8 um, so a tie_end of 20 breaks LU.c, or
    # LU.c1 for an NMOS beside a substrate tie.
    box(1, 0, 0, tie_end, 1)
    box(5, 1.0, -0.5, 1.2, 1.5)
    box(6, 2.0, 0.4, 2.16, 0.56)
    if substrate:
        box(14, 5, -0.5, tie_end + 0.5, 1.5)
    else:
        box(31, -2, -2, tie_end + 2, 3)
        box(14, -0.5, -0.5, 5, 1.5)
    layout.write(path)
    kind = "substrate" if substrate else "NWell"
    print(f"drc_fault_layout: {path} with an abutted {kind} tie from 5 to {tie_end} um")


if __name__ == "__main__":
    main()
