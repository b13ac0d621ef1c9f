import pathlib
import sys

import klayout.db as db

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)


def write(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("incheon_qtr")
    for layer, datatype, left, bottom, right, top_edge in boxes:
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(str(folder / f"{name}.gds"))


# TopMetal1 straps only
write("topmetal2_clean", [(126, 0, 0, 0, 10, 200), (126, 0, 40, 0, 50, 200)])

# Two TopMetal2 straps, 6 um wide and 4 um apart over 60 um
write("topmetal2_near", [(126, 0, 0, 0, 10, 200), (134, 0, 0, 0, 6, 60), (134, 0, 10, 0, 16, 60)])

# One TopMetal2 pin shape and nothing else
write("topmetal2_pin", [(126, 0, 0, 0, 10, 200), (134, 2, 0, 0, 2, 2)])

# Pairs that keep TM2.bR: 6 um apart, a 40 um run, and two lines of 3 um
write("topmetal2_apart", [(134, 0, 0, 0, 6, 60), (134, 0, 12, 0, 18, 60),
                          (134, 0, 100, 0, 106, 40), (134, 0, 110, 0, 116, 40),
                          (134, 0, 200, 0, 203, 60), (134, 0, 207, 0, 210, 60)])
