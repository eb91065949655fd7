#!/usr/bin/env python3
"""Gate whose diode only Metal3 joins"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("late_diode")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


# Gate of 0.1 um2 with 150 um of Metal2 (Activ 1, GatPoly 5, Cont 6,
# Metal1 8, Via1 19, Metal2 10)
box(1, 0, 0, 1.0, 0.5)
box(5, 0.4, -0.5, 0.6, 1.5)
box(6, 0.41, 1.2, 0.57, 1.36)
box(8, 0.3, 1.1, 0.7, 1.5)
box(19, 0.4, 1.2, 0.59, 1.39)
box(10, 0.3, 1.1, 150.3, 1.3)

# Diffusion of 1 um2 beyond the wire's end, joined to it through Via2 and
# Metal3 alone (Via2 29, Metal3 30)
box(1, 160, 0, 161, 1.0)
box(6, 160.4, 0.4, 160.56, 0.56)
box(8, 160.3, 0.3, 160.7, 1.5)
box(19, 160.4, 1.2, 160.59, 1.39)
box(10, 160.3, 1.1, 160.7, 1.5)
box(29, 160.4, 1.2, 160.59, 1.39)
box(29, 150.0, 1.11, 150.19, 1.29)
box(30, 149.9, 1.0, 160.7, 1.5)
layout.write(sys.argv[1])
