#!/usr/bin/env python3
"""A transistor gate under 10,000 um2 of Metal1 with no diode, for the strict
antenna check to refuse."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("long_wire")
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)

# gate 0.13 by 1.0 um across the active area
top.shapes(activ).insert(db.Box(0, 0, 1000, 1000))
top.shapes(poly).insert(db.Box(435, -200, 565, 3000))

# poly landing pad with a contact, then the wire
top.shapes(poly).insert(db.Box(300, 2500, 700, 3000))
top.shapes(contact).insert(db.Box(410, 2660, 570, 2820))
top.shapes(metal1).insert(db.Box(300, 2550, 100300, 102550))

layout.write(sys.argv[1])
