"""Picture of a level's TopMetal1 and TopMetal2 from its GDS (make grid-image).

Usage: $PYTHON_EXE scripts/grid_image.py GDS TOPCELL OUT_PNG [WIDTH]

Only the two top metals are drawn, through the whole hierarchy (the
partitions' TopMetal1 straps show at the top), so that the supply grid
shows: TopMetal1 in blue, TopMetal2 in red, over each other.
"""

import sys

import klayout.db as db
import klayout.lay as lay

gds, top, out = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.select_cell(layout.cell(top).cell_index(), index)
view.clear_layers()
for layer, datatype, colour in ((126, 0, 0x2050c0), (134, 0, 0xd02020)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.min_hier_levels = 0
view.max_hier_levels = 12
view.zoom_fit()
box = layout.cell(top).dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"grid_image: wrote {out} ({width} x {height})")
