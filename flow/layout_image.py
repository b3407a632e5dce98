#!/usr/bin/env python3
"""Layout picture of a DEF, drawn by the KLayout module."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# fill colours of the layers shown, by layer name
STYLE = {
    "CELLS": (0x606060, 0),
    "li1.PIN": (0x40a040, 0),
    "li1.OBS": (0x40a040, 0),
    "PLACEMENT_BLK": (0xff9090, 5),
    "met4.OBS": (0x3050c0, 0),
    "met5": (0xc0c0ff, 1),
    "met2.PIN": (0xe00000, 0),
    "met3.PIN": (0xe00000, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # read the DEF with its LEFs, whose paths would otherwise count from the DEF's folder
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "CELLS"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"

    view = lay.LayoutView()
    index = view.load_layout(args.def_file, options, True)
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false",
                       "inst-visible": "false", "ghost-cells-visible": "false"}.items():
        view.set_config(key, value)
    view.max_hier()
    top = view.cellview(index).layout().top_cell()

    # show the die, cells, blockages, macros, met5 straps and pins
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current().dup()
        name = props.source.split()[0]
        props.visible = name in STYLE
        if props.visible:
            color, pattern = STYLE[name]
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = pattern
        # The die outline shares the cell outline layer: draw that one below the top.
        if name == "CELLS":
            props.set_lower_hier_level(1, False)
        view.set_layer_properties(layer, props)
        layer.next()

    view.zoom_fit()
    box = top.bbox()
    height = int(args.width * box.height() / max(box.width(), 1))
    view.save_image(args.out, args.width, height)
    print(f"layout_image: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
