# ============================================================================
# antenna_fixture.py: a small GDS with one antenna fault, to see the strict
# antenna check fail (make antenna-fixture)
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/antenna_fixture.py STDCELL_GDS OUT_GDS
#
# Three sg13g2_inv_1 cells, each with a 50 x 50 um Metal1 plate joined to its
# input A (gate area 0.2418 um2, so a ratio of about 10,000):
#   bad:     no diode: the check must list its gate and fail;
#   guarded: an sg13g2_antennanp beside it, joined on Metal1: no marker;
#   high:    the same diode joined only over Metal2: the strict copy of the
#            deck must list its gate on Metal1, where the kit's deck counts
#            the diode anyway.

import sys

import klayout.db as db

stdcell_gds, out_gds = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(stdcell_gds)
dbu = layout.dbu
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    sys.exit("antenna_fixture: the cell library lacks sg13g2_inv_1 or sg13g2_antennanp")

top = layout.create_cell("antenna_fixture")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def place(cell, x, y):
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


for index, case in enumerate(("bad", "guarded", "high")):
    x0 = index * 200.0
    place(inverter, x0, 0.0)
    # Neck from pin A (0.31..0.625, 1.52..1.85) west to the plate
    box(metal1, x0 - 22.0, 1.52, x0 + 0.625, 1.85)
    box(metal1, x0 - 72.0, -20.0, x0 - 22.0, 30.0)
    if case == "guarded":
        # Diode under the neck, which crosses its pin A (0.38..0.63,
        # 1.13..2.68) on Metal1
        place(diode, x0 - 12.0, 0.0)
    elif case == "high":
        # Diode east of the inverter, joined to the plate over Metal2 alone
        place(diode, x0 + 10.0, 0.0)
        for vx in (x0 + 10.505, x0 - 50.0):
            box(via1, vx - 0.095, 2.285, vx + 0.095, 2.475)
        box(metal2, x0 - 50.2, 2.2, x0 + 10.7, 2.56)

layout.write(out_gds, db.SaveLayoutOptions())
print(f"antenna_fixture: wrote {out_gds}")
