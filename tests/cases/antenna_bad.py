"""Small SG13G2 layout with four gates for the strict antenna check (make antenna-strict-bad)."""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


# Transistor with its gate contacted north of the active area; returns the Metal1 pad's centre
def transistor(x):
    box(ACTIV, x, 0.0, x + 1.0, 1.0)
    box(GATPOLY, x + 0.435, -0.2, x + 0.565, 1.6)
    box(GATPOLY, x + 0.3, 1.6, x + 0.7, 2.0)
    box(CONT, x + 0.42, 1.72, x + 0.58, 1.88)
    box(METAL1, x + 0.3, 1.6, x + 0.7, 2.0)
    return x + 0.5, 1.8


# Diode: bare n-type active area of 1 um2 with a contact and a Metal1 pad
def diode(x, y):
    box(ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def pad(layer, x, y):
    box(layer, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


# Gate at 0.5 um: 200 um of Metal1 and no diode, ratio 309, which both decks fail
x, y = transistor(0.0)
box(METAL1, x - 0.1, y, x + 0.1, y + 200.0)

# Gate at 20.5 um: the same wire with a diode on Metal1, which both decks pass
x, y = transistor(20.0)
box(METAL1, x - 0.1, y, x + 0.1, y + 200.0)
box(METAL1, x - 0.1, y + 199.0, x + 3.0, y + 200.0)
diode(x + 3.0, y + 199.5)

# Gate at 40.5 um: 200 um of Metal2, ratio 311, and a diode that only Metal3 joins. The kit's deck
# passes it, the strict deck fails it from Metal2 up.
x, y = transistor(40.0)
via(VIA1, x, y)
pad(METAL2, x, y)
box(METAL2, x - 0.1, y, x + 0.1, y + 200.0)
end = y + 200.0
via(VIA2, x, end)
pad(METAL2, x, end)
box(METAL3, x - 0.2, end - 0.2, x + 5.2, end + 0.2)
pad(METAL3, x + 5.0, end)
via(VIA2, x + 5.0, end)
pad(METAL2, x + 5.0, end)
via(VIA1, x + 5.0, end)
pad(METAL1, x + 5.0, end)
diode(x + 5.0, end)

# Gate at 60.5 um: 136 um of Metal1 and no diode, ratio 210, within the bar of 220
x, y = transistor(60.0)
box(METAL1, x - 0.1, y, x + 0.1, y + 136.0)

layout.write(sys.argv[1])
