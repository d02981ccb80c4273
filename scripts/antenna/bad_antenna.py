# =============================================================================
# bad_antenna.py : one unprotected gate on a long Metal1 line
# =============================================================================

import sys

import klayout.db as db

MICRONS = 1000

layout = db.Layout()
layout.dbu = 1.0 / MICRONS
top = layout.create_cell("antenna_bad")


def box(layer, x0, y0, x1, y1):
    shapes = top.shapes(layout.layer(layer, 0))
    shapes.insert(db.Box(*(round(value * MICRONS) for value in (x0, y0, x1, y1))))


# Activ crossed by GatPoly, a poly contact beside it and 400 um of Metal1 on
# that contact, with no diode anywhere on the net
box(1, 0.0, 0.0, 1.0, 0.5)
box(5, 0.4, -0.3, 0.53, 1.2)
box(5, 0.3, 1.2, 0.63, 1.53)
box(6, 0.385, 1.285, 0.545, 1.445)
box(8, 0.3, 1.2, 400.3, 1.6)
layout.write(sys.argv[1])
