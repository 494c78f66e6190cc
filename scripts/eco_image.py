#!/usr/bin/env python3
"""Picture of an ECO's cells"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

USAGE = "usage: eco_image.py CELLS.txt PICTURE.png [WIDTH]"

# Kinds and their colours: release cells grey, added cells red, diodes blue, macros green
COLOURS = {"start": 0xb0b0b0, "added": 0xd02020, "diode": 0x2050d0, "macro": 0x40a040}


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(USAGE)
    cells, picture = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 900
    if not os.path.exists(cells):
        sys.exit(f"missing {cells}")

    # Draw each cell's box on its kind's layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}
    counts = dict.fromkeys(COLOURS, 0)
    boxes = []
    with open(cells) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in COLOURS:
                sys.exit(f"{cells}:{line_number}: cannot read {line.strip()!r}")
            boxes.append((fields[0], db.DBox(*(float(value) for value in fields[2:]))))
            counts[fields[0]] += 1

    # Clip the macros to the standard cells' extent
    extent = db.DBox()
    for kind, box in boxes:
        if kind != "macro":
            extent += box
    for kind, box in boxes:
        top.shapes(layers[kind]).insert(box & extent if kind == "macro" else box)
    if not counts["added"]:
        sys.exit(f"{cells}: no added cell")
    print(f"read {cells}: {counts}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for kind, colour in COLOURS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(picture, width, height)
    print(f"wrote {picture} ({width} x {height})")


if __name__ == "__main__":
    main()
