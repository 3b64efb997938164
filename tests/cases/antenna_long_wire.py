"""Write a GDS that breaks the antenna rules: one gate whose poly climbs to a 500 um Metal1 wire with no diode.

Usage: python3 tests/cases/antenna_long_wire.py OUT.gds
The top cell is antenna_long_wire. The gate is 1.0 x 0.13 um; the wire's 100 um2 give a ratio near 770 on Metal1.
"""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_long_wire")
layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8))}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(kdb.DBox(x1, y1, x2, y2))


box("Activ", 0.0, 0.0, 1.0, 1.0)            # active area under the gate
box("GatPoly", 0.435, -0.5, 0.565, 2.0)     # gate 0.13 um long across it
box("GatPoly", 0.2, 2.0, 0.8, 2.6)          # poly pad off the active area
box("Cont", 0.42, 2.22, 0.58, 2.38)         # contact from the pad to Metal1
box("Metal1", 0.3, 2.1, 0.7, 2.5)
box("Metal1", 0.3, 2.3, 500.3, 2.5)         # the long wire
layout.write(sys.argv[1])
