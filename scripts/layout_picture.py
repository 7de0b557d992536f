#!/usr/bin/env python3
"""Layout picture"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# colour by unit
UNITS = [
    ("u_bank", 0x2f6fbf),
    ("u_fit", 0xd0702a),
    ("u_scheduler", 0x8a3fb0),
    ("u_result", 0x8a3fb0),
    ("u_regfile", 0x2f9a4f),
    ("u_axi", 0x2f9a4f),
    ("u_shape_port", 0x2f9a4f),
]
OTHER = 0x808080
MACRO = 0x303030
PIN = 0xd02020


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix) or name.startswith("\\" + prefix):
            return prefix
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("box_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    # build a layout with one layer for each unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mpc")
    layers = {}
    numbers = {}
    colours = {}
    for prefix, colour in [("other", OTHER)] + UNITS + [("macro", MACRO), ("pin", PIN), ("die", 0x000000)]:
        numbers[prefix] = len(layers) + 1
        layers[prefix] = layout.layer(numbers[prefix], 0)
        colours[prefix] = colour

    # add the boxes
    counts = {}
    with open(args.box_file) as boxes:
        for line in boxes:
            fields = line.strip().split(",")
            kind = fields[0]
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
            if kind == "die":
                key = "die"
                top.shapes(layers[key]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 4000))
                continue
            key = {"macro": "macro", "pin": "pin"}.get(kind) or unit_of(fields[5])
            if kind == "pin":
                x0, y0, x1, y1 = x0 - 4000, y0 - 4000, x1 + 4000, y1 + 4000
            top.shapes(layers[key]).insert(db.Box(x0, y0, x1, y1))
            counts[key] = counts.get(key, 0) + 1
    print("picture: " + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))

    # draw filled layers on white
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for key, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{numbers[key]}/0"
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()

    # size the picture to the die's aspect
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png_file, args.width, height)
    print(f"picture: wrote {args.png_file} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
