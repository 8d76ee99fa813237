#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_bad_gds.py  write a small GDS with two antenna faults, for the test
# -----------------------------------------------------------------------------
# Usage: python3 antenna_bad_gds.py OUT.gds  (needs the klayout module)
#
# Cell "bad" holds two transistor gates of 0.13 x 0.5 um (0.065 um2), each
# joined by a contact to 200 um2 of Metal1, a ratio of about 3,000 against
# the kit's 200:
#   gate A  has no diode at all; the kit's deck and the strict one both
#           report Ant.b_Metal1;
#   gate B  has an n-diffusion diode of 1 um2 that joins its net only through
#           Metal2. The kit's deck counts that diode from Metal1 on and
#           passes the gate; the strict deck counts it only from Metal2 on
#           and reports Ant.b_Metal1.
# The shapes are drawn for the antenna rules only and are not DRC clean.

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate(cell, layout, y):
    """A gate at height y, its poly head, contact and 200 um2 of Metal1."""
    box(cell, layout, ACTIV, 0.0, y, 1.0, y + 0.5)
    box(cell, layout, GATPOLY, 0.435, y - 0.3, 0.565, y + 1.1)
    box(cell, layout, GATPOLY, 0.3, y + 1.1, 0.7, y + 1.5)
    box(cell, layout, CONT, 0.42, y + 1.22, 0.58, y + 1.38)
    box(cell, layout, METAL1, 0.3, y + 1.1, 200.3, y + 2.1)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("bad")
    gate(cell, layout, 0.0)           # gate A
    gate(cell, layout, 20.0)          # gate B
    # gate B's diode, 1 x 1 um of n diffusion, with a Metal1 island of its own
    box(cell, layout, ACTIV, 0.0, 30.0, 1.0, 31.0)
    box(cell, layout, CONT, 0.42, 30.42, 0.58, 30.58)
    box(cell, layout, METAL1, 0.2, 30.2, 0.8, 30.8)
    box(cell, layout, VIA1, 0.41, 30.41, 0.59, 30.59)
    # Metal2 joins the diode's island to gate B's Metal1
    box(cell, layout, METAL2, 0.2, 21.2, 0.8, 30.8)
    box(cell, layout, VIA1, 0.41, 21.51, 0.59, 21.69)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
