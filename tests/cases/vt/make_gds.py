#!/usr/bin/env python3
"""Write the two tiny GDS files of 'make test-vt' into a build folder:
good.gds (one cell, shapes on an LVT and a metal layer) and bad.gds (the same
and one rectangle on the SLVT layer 97/0).  Run under $PYTHON_EXE."""
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for name, slvt in (("good", False), ("bad", True)):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell(f"vt_{name}")
    top.shapes(ly.layer(98, 0)).insert(db.Box(0, 0, 216, 270))   # LVT
    top.shapes(ly.layer(19, 0)).insert(db.Box(0, 0, 216, 18))    # M1
    if slvt:
        top.shapes(ly.layer(97, 0)).insert(db.Box(0, 0, 216, 270))
    ly.write(os.path.join(out, f"{name}.gds"))
