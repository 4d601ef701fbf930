#!/usr/bin/env python3
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
metal = layout.layer(134, 0)
# Two 6 um lines 3 um apart over 60 um, against 5 um in TM2.bR
top.shapes(metal).insert(db.DBox(0.0, 0.0, 6.0, 60.0))
top.shapes(metal).insert(db.DBox(9.0, 0.0, 15.0, 60.0))
layout.write(sys.argv[1])
