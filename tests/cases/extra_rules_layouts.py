import os
import sys

import klayout.db as db

# P+ active in a well with no well tie, 50 um from the well's edge: the kit's latch-up rule LU.a (20 um at the most)
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
boundary, nwell, active, implant = (layout.layer(number, 0) for number in (189, 31, 1, 14))
top.shapes(boundary).insert(db.DBox(0, 0, 100, 20))
top.shapes(nwell).insert(db.DBox(5, 5, 95, 15))
top.shapes(active).insert(db.DBox(69, 9, 71, 11))
top.shapes(implant).insert(db.DBox(68.5, 8.5, 71.5, 11.5))
layout.write(os.path.join(folder, "extra_rules_untied.gds"))
