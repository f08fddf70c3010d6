#!/usr/bin/env python3
"""Picture of an ECO's area: M2 to M4 of the changed layout, with what changed against the base drawn over it."""
import argparse
import sys

import klayout.db
import klayout.lay

# GDS layer and datatype, and colour, of each drawn layer
LAYERS = [
    ("M2", 20, 0, 0xb8c8e8),
    ("M3", 30, 0, 0xb8e0c8),
    ("M4", 40, 0, 0xe8d8b0),
]
CHANGED = [(20, 0), (30, 0), (40, 0), (21, 0), (25, 0), (35, 0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("out")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    view = klayout.lay.LayoutView()
    view.load_layout(args.changed, True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    base = klayout.db.Layout()
    base.read(args.base)
    base_top = base.top_cell()

    box = klayout.db.DBox(*args.box)
    ibox = box.to_itype(layout.dbu)
    changed_layer = layout.layer(9999, 0)
    count = 0
    for number, datatype in CHANGED:
        regions = []
        for source, source_top in ((base, base_top), (layout, top)):
            index = source.find_layer(number, datatype)
            if index is None:
                sys.exit(f"eco_picture: FAIL, layer {number}/{datatype} is missing")
            regions.append(klayout.db.Region(source_top.begin_shapes_rec_touching(index, ibox)))
        difference = (regions[0] ^ regions[1]) & klayout.db.Region(ibox)
        count += difference.count()
        top.shapes(changed_layer).insert(difference)
    if not count:
        sys.exit("eco_picture: FAIL, nothing changed in the box")

    view.clear_layers()
    for name, number, datatype, colour in LAYERS:
        props = klayout.lay.LayerProperties()
        props.source = f"{number}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 5
        view.insert_layer(view.end_layers(), props)
    props = klayout.lay.LayerProperties()
    props.source = "9999/0@1"
    props.name = "changed"
    props.fill_color = 0xd01010
    props.frame_color = 0xd01010
    props.dither_pattern = 0
    props.width = 3
    view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {count} changed shapes in {box}, {args.out}")


if __name__ == "__main__":
    main()
