#!/usr/bin/env python3
"""Picture of the routed layout, drawn from the GDS by the KLayout module."""

import argparse

import klayout.db as db
import klayout.lay as lay

# sky130 drawing layers shown, by GDS layer and datatype, bottom to top
STYLE = [
    ((68, 20), 0x4060c0, "met1"),
    ((69, 20), 0xd04040, "met2"),
    ((70, 20), 0x40a040, "met3"),
    ((71, 20), 0xc0a020, "met4"),
    ((72, 20), 0x9080d0, "met5"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false",
                       "ghost-cells-visible": "false"}.items():
        view.set_config(key, value)
    view.max_hier()

    # show the metal layers only, met5 half transparent over the rest
    view.clear_layers()
    for (layer, datatype), color, name in STYLE:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if name == "met5" else 0
        props.visible = True
        view.insert_layer(view.end_layers(), props)

    view.zoom_fit()
    layout = view.cellview(index).layout()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"routed_image: wrote {args.out} ({args.width} x {height})", flush=True)


if __name__ == "__main__":
    main()
