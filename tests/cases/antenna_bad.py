# ------------------------------------------------------------------
# antenna_bad.py   Gates on long Metal2 wires, antenna bad case
# ------------------------------------------------------------------

# Writes antenna_bad.gds beside this script. Three gates of 0.13 x 0.5 um
# each drive a Metal2 wire of 150 x 0.3 um (a ratio near 700):
#   open    no diode at all
#   metal1  a diode joined on Metal1, which protects the gate
#   metal3  a diode joined only through Metal3, which the kit's deck
#           passes and the stricter deck does not
# The stricter deck must therefore report exactly the open and metal3 gates.

import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")

activ   = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont    = layout.layer(6, 0)
metal1  = layout.layer(8, 0)
metal2  = layout.layer(10, 0)
via1    = layout.layer(19, 0)
via2    = layout.layer(29, 0)
metal3  = layout.layer(30, 0)


def box(layer, left, bottom, right, top_edge, y):
    top.shapes(layer).insert(db.DBox(left, bottom + y, right, top_edge + y))


# Transistor with its gate contact
def gate(y):
    box(activ, 0.0, 0.0, 0.9, 0.5, y)
    box(gatpoly, 0.385, -0.18, 0.515, 0.8, y)
    box(gatpoly, 0.25, 0.8, 0.65, 1.2, y)
    box(cont, 0.37, 0.92, 0.53, 1.08, y)
    box(metal1, 0.3, 0.85, 0.6, 1.15, y)
    box(via1, 0.355, 0.905, 0.545, 1.095, y)


# Diode of 1 x 1 um, contacted up to Metal1
def diode(x, y):
    box(activ, x, 0.5, x + 1.0, 1.5, y)
    box(cont, x + 0.42, 0.92, x + 0.58, 1.08, y)
    box(metal1, x + 0.35, 0.85, x + 0.65, 1.15, y)


def long_wire(y):
    box(metal2, 0.3, 0.85, 150.6, 1.15, y)


# No diode
gate(0.0)
long_wire(0.0)

# Diode on Metal1 beside the gate
gate(10.0)
long_wire(10.0)
diode(2.0, 10.0)
box(metal1, 0.3, 10.85, 2.65, 11.15, 0.0)

# Diode joined only through Metal3 at the far end of the wire
gate(20.0)
long_wire(20.0)
diode(155.0, 20.0)
box(via1, 155.405, 20.905, 155.595, 21.095, 0.0)
box(metal2, 155.3, 20.85, 155.7, 21.15, 0.0)
box(via2, 150.2, 20.905, 150.39, 21.095, 0.0)
box(via2, 155.405, 20.905, 155.595, 21.095, 0.0)
box(metal3, 150.1, 20.85, 155.7, 21.15, 0.0)

options = db.SaveLayoutOptions()
options.gds2_libname = "antenna_bad.py"
layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_bad.gds"), options)
