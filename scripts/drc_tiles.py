"""Cut a GDS into overlapping tiles for the kit's extra DRC rules.

Usage: $PYTHON_EXE scripts/drc_tiles.py GDS TOPCELL OUT_DIR [--tile UM] [--border UM]

The kit's sg13g2_maximal.drc runs flat or deep over a whole layout, and over
the whole top it outgrew the machine's memory. Each tile is written as its
own GDS (klayout's clip, which keeps whole child cells where they lie inside
and cuts the others), with BORDER um of context on every side, so that a
rule that looks up to BORDER um away sees what it needs. tiles.json lists
each tile's file, cell and core box; scripts/drc_summary.py counts a marker
only in the tile whose core holds its centre, so none counts twice and none
falls between tiles.
"""

import argparse
import json
import math
import os

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--tile", type=float, default=500.0)
    parser.add_argument("--border", type=float, default=60.0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"drc_tiles: no cell {args.top} in {args.gds}")
    originals = sorted(cell.name for cell in layout.each_cell())
    box = top.dbbox()
    columns = max(1, math.ceil(box.width() / args.tile))
    rows = max(1, math.ceil(box.height() / args.tile))
    width = box.width() / columns
    height = box.height() / rows
    os.makedirs(args.out, exist_ok=True)

    tiles = []
    for row in range(rows):
        for column in range(columns):
            x1 = box.left + column * width
            y1 = box.bottom + row * height
            core = db.DBox(x1, y1, x1 + width, y1 + height)
            clip_box = core.enlarged(args.border, args.border)
            clip = layout.clip(top.cell_index(), clip_box)
            name = f"tile_{row}_{column}"
            layout.rename_cell(clip, name)
            path = os.path.join(args.out, f"{name}.gds")
            options = db.SaveLayoutOptions()
            options.select_cell(clip)
            layout.write(path, options)
            tiles.append({"name": name, "gds": path, "core": [core.left, core.bottom, core.right, core.top]})
            # The clip's own cells stay in the layout; later clips do not read them
    with open(os.path.join(args.out, "tiles.json"), "w") as handle:
        json.dump({"gds": args.gds, "top": args.top, "box": [box.left, box.bottom, box.right, box.top],
                   "tile_um": args.tile, "border_um": args.border, "tiles": tiles, "cells": originals},
                  handle, indent=1)
    print(f"drc_tiles: {len(tiles)} tiles ({rows} rows, {columns} columns) of {width:.1f} x {height:.1f} um "
          f"with {args.border:g} um borders in {args.out}")


if __name__ == "__main__":
    main()
