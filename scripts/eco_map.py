#!/usr/bin/env python3
"""Picture of an ECO against its base: where cells were added, removed,
resized and rewired, over the base's macros and rows.

Two steps in one file: under OpenROAD's Python (odb) it compares the two
databases and writes the boxes to a text file, then it runs itself under
the Python that has the KLayout module (PYTHON_EXE) to draw them.
"""

import argparse
import os
import subprocess
import sys

KINDS = {
    # kind: (layer number, fill colour, dither pattern)
    "die": (1, 0xffffff, 1),
    "macro": (2, 0x3050c0, 0),
    "cell": (3, 0xd8d8d8, 0),
    "removed": (4, 0x202020, 0),
    "rewired": (5, 0x20a020, 0),
    "resized": (6, 0xe0a000, 0),
    "moved": (7, 0xc000c0, 0),
    "added": (8, 0xe00000, 0),
}
# cells drawn at least this size (um), so that one cell shows at the picture's scale
MARK_UM = 6.0


def dump(args):
    import odb

    def read(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        if db.getChip() is None or db.getChip().getBlock() is None:
            sys.exit("eco map: FAIL %s holds no design" % path)
        return db.getChip().getBlock()

    base = read(args.base)
    eco = read(args.eco)
    scale = float(base.getDbUnitsPerMicron())

    def cells(block):
        found = {}
        for inst in block.getInsts():
            if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                continue
            box = inst.getBBox()
            nets = tuple(sorted((t.getMTerm().getName(), t.getNet().getName()) for t in inst.getITerms()
                                if t.getNet() is not None and not t.getNet().isSpecial()))
            found[inst.getName()] = (inst.getMaster().getName(), inst.getMaster().isBlock(),
                                     (box.xMin(), box.yMin(), box.xMax(), box.yMax()), nets)
        return found

    before = cells(base)
    after = cells(eco)
    counts = dict.fromkeys(KINDS, 0)
    with open(args.boxes, "w") as handle:
        die = base.getDieArea()
        handle.write("die %d %d %d %d\n" % (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
        for name, (master, block, box, nets) in after.items():
            if name not in before:
                kind = "added"
            elif block:
                kind = "macro"
            elif before[name][0] != master:
                kind = "resized"
            elif before[name][2] != box:
                kind = "moved"
            elif before[name][3] != nets:
                kind = "rewired"
            else:
                kind = "cell"
            counts[kind] += 1
            handle.write("%s %d %d %d %d\n" % ((kind,) + box))
        for name, (master, block, box, nets) in before.items():
            if name not in after:
                counts["removed"] += 1
                handle.write("removed %d %d %d %d\n" % box)
    print("eco map: %s" % ", ".join("%d %s" % (counts[k], k) for k in ("added", "removed", "resized", "moved", "rewired")))
    return scale


def draw(args, scale):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    mark = int(MARK_UM * scale)
    with open(args.boxes) as handle:
        for line in handle:
            words = line.split()
            kind = words[0]
            x0, y0, x1, y1 = (int(w) for w in words[1:5])
            if kind in ("added", "moved", "removed", "resized", "rewired"):
                cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
                x0, y0 = min(x0, cx - mark // 2), min(y0, cy - mark // 2)
                x1, y1 = max(x1, cx + mark // 2), max(y1, cy + mark // 2)
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
    shapes_file = os.path.splitext(args.boxes)[0] + ".oas"
    layout.write(shapes_file)
    view = lay.LayoutView()
    view.load_layout(shapes_file, True)
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false"}.items():
        view.set_config(key, value)
    styles = {number: (kind, colour, dither) for kind, (number, colour, dither) in KINDS.items()}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current().dup()
        number = int(props.source.split("/")[0])
        kind, colour, dither = styles[number]
        props.fill_color = colour
        props.frame_color = 0x000000 if kind == "die" else colour
        props.dither_pattern = dither
        view.set_layer_properties(layer, props)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    die = top.bbox()
    height = int(args.width * die.height() / max(die.width(), 1))
    view.save_image(args.out, args.width, height)
    print("eco map: wrote %s" % args.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="database the ECO started from")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--boxes", help="text file for the boxes (default: beside the PNG)")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--draw", type=float, help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.boxes is None:
        args.boxes = os.path.splitext(args.out)[0] + ".boxes"
    if args.draw:
        draw(args, args.draw)
        return 0
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    for path in (args.base, args.eco):
        if not os.path.isfile(path):
            print("eco map: FAIL there is no database %s" % path)
            return 2
    scale = dump(args)
    python = os.environ.get("PYTHON_EXE", "python3")
    return subprocess.call([python, os.path.abspath(__file__)] + sys.argv[1:] + ["--boxes", args.boxes, "--draw", str(scale)])


if __name__ == "__main__":
    sys.exit(main())
