# Draws TopMetal2 pairs for scripts/tm2_spacing.py: $PYTHON_EXE tests/cases/tm2_pairs.py FOLDER
# good.gds must pass with 5.000 um, bad.gds must fail with 4.500 um.
import sys

import klayout.db as db


def draw(path, wide_gap, mixed_gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_pairs")
    shapes = top.shapes(layout.layer(134, 0))

    def box(x1, y1, x2, y2):
        shapes.insert(db.DBox(x1, y1, x2, y2))

    # Two 10 um straps side by side for 100 um
    box(0, 0, 10, 100)
    box(10 + wide_gap, 0, 20 + wide_gap, 100)

    # A 10 um strap beside a 3 um line for 80 um
    box(100, 0, 110, 80)
    box(110 + mixed_gap, 0, 113 + mixed_gap, 80)

    # Neither counts: 5 um lines (not wider than 5) 3 um apart, and 10 um
    # straps 3 um apart for only 40 um
    box(200, 0, 205, 100)
    box(208, 0, 213, 100)
    box(300, 0, 310, 40)
    box(313, 0, 323, 40)
    layout.write(path)


folder = sys.argv[1]
draw(f"{folder}/good.gds", 5.0, 6.0)
draw(f"{folder}/bad.gds", 4.5, 6.0)
