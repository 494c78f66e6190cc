#!/usr/bin/env python3
"""Layout picture of the placed pgc_top"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

USAGE = "usage: top_layout_image.py PLACED.def LEF_LIST PICTURE.png"
WIDTH = 1000

# Shown layers: cell and macro outlines, the macros' obstructions, the SRAMs' Metal5 stripes,
# the TopMetal1 straps, the routing blockage over the sensor and the pins
STYLE = {
    "OUTLINE": (0x606060, False),
    "Metal1.OBS": (0xc8c8c8, True),
    "Metal5": (0x40a040, True),
    "TopMetal1": (0x3070d0, True),
    "TopMetal1.BLK": (0xd08020, True),
    "Metal2.PIN": (0xd02020, False),
    "Metal3.PIN": (0xd02020, False),
    "Metal4.PIN": (0xd02020, False),
}


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    def_file, lef_list, picture = sys.argv[1:]
    for path in (def_file, lef_list):
        if not os.path.exists(path):
            sys.exit(f"missing {path}")
    with open(lef_list) as handle:
        lefs = [line.strip() for line in handle if line.strip()]

    print(f"reading {def_file} with {len(lefs)} LEF files")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_routing_blockages = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(def_file, options, True)
    view.set_config("text-visible", "false")

    # Flatten, so that empty macro cells are not drawn as labelled boxes
    layout = view.active_cellview().layout()
    layout.top_cell().flatten(True)
    view.max_hier()

    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source_name or properties.name or ""
        base = name.split(" ")[0]
        style = STYLE.get(base)
        properties.visible = style is not None
        if style is not None:
            colour, filled = style
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if filled else 1
            shown += 1
        view.set_layer_properties(layer, properties)
        layer.next()
    if not shown:
        sys.exit("no layer of the picture was found in the layout")

    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(picture, WIDTH, height)
    print(f"wrote {picture}, {WIDTH} x {height} pixels, {os.path.getsize(picture) // 1024} kB")


if __name__ == "__main__":
    main()
