"""Small SG13G2 layout with pairs of TopMetal2 lines for make topmetal2-check-bad."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")
metal = top.shapes(layout.layer(134, 0))


# Two upright lines of the given widths and space, side by side over the given length
def pair(x, widths, space, length):
    metal.insert(db.DBox(x, 0.0, x + widths[0], length))
    metal.insert(db.DBox(x + widths[0] + space, 0.0, x + widths[0] + space + widths[1], length))


# Lines of 6 um, 4 um apart over 100 um: TM2.bR
pair(0.0, (6.0, 6.0), 4.0, 100.0)

# 5 um apart: at the rule's value, which passes
pair(50.0, (6.0, 6.0), 5.0, 100.0)

# 4 um apart over 40 um: too short a run for the rule
pair(100.0, (6.0, 6.0), 4.0, 40.0)

# A 6 um line beside a 3 um line, 4 um apart over 100 um: TM2.bR, since one line is wide
pair(150.0, (6.0, 3.0), 4.0, 100.0)

# Two 4 um lines, 3 um apart over 100 um: neither is wide
pair(200.0, (4.0, 4.0), 3.0, 100.0)

# placement boundary
top.shapes(layout.layer(189, 4)).insert(db.DBox(-10.0, -10.0, 220.0, 110.0))
layout.write(sys.argv[1])
