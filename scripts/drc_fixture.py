# ============================================================================
# drc_fixture.py: a small GDS with the kit-rule faults that sign-off's top
# run does not look for, to see make drc-extra fail (make drc-fixture)
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/drc_fixture.py OUT_GDS
#
# In one 1,200 x 300 um cell, so that the check cuts it into three tiles:
#   - a 40 x 200 um TopMetal1 strap, wider than the 30 um at which the kit
#     asks for slits (Slt.c.TM1), in the first tile;
#   - two 20 um TopMetal2 straps 4 um apart over 300 um, closer than the
#     5 um that TM2.bR asks, across the tile line at x = 400 um;
#   - a 30 x 200 um TopMetal1 strap, two 20 um TopMetal2 straps 5 um apart
#     and two 4 um TopMetal2 lines 3 um apart over 100 um, which break
#     neither rule, in the last tile.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_fixture")
topmetal1 = layout.layer(126, 0)
topmetal2 = layout.layer(134, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


box(topmetal1, 100.0, 50.0, 140.0, 250.0)
box(topmetal2, 250.0, 100.0, 550.0, 120.0)
box(topmetal2, 250.0, 124.0, 550.0, 144.0)
box(topmetal1, 900.0, 50.0, 930.0, 250.0)
box(topmetal2, 850.0, 100.0, 1150.0, 120.0)
box(topmetal2, 850.0, 125.0, 1150.0, 145.0)
box(topmetal2, 850.0, 200.0, 950.0, 204.0)
box(topmetal2, 850.0, 207.0, 950.0, 211.0)
# Corners that set the cell's extent
box(topmetal2, 0.0, 0.0, 5.0, 5.0)
box(topmetal2, 1195.0, 295.0, 1200.0, 300.0)

layout.write(sys.argv[1])
print(f"drc_fixture: wrote {sys.argv[1]}")
