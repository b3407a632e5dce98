#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the PDK's KLayout technology and layer map."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the PDK's .lyt")
    parser.add_argument("--map", dest="map_file", required=True, help="the PDK's LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Name every LEF and the map by absolute path. The .lyt lists its LEFs
    # relative to the DEF's folder, and a DEF streamed from elsewhere then
    # loses its vias with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    print(f"stream: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: top cell {top.name}, {layout.cells()} cells", flush=True)

    # Replace the LEF views of cells and macros by their GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        print(f"stream: merging {path}", flush=True)
        layout.read(path)

    # keep the design's own tree and check that every cell has a layout
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(top.name)
    output_top.copy_tree(top)
    empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top.name]
    if empty:
        print(f"stream: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}", flush=True)
        sys.exit(1)

    output.write(args.out)
    print(f"stream: wrote {args.out}, {output.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
