#!/usr/bin/env python3
"""Layers of two GDS files whose merged shapes differ, against the layers a change may touch."""
import argparse
import re
import sys

import klayout.db


def fail(message):
    print(f"mask_changes: FAIL, {message}")
    sys.exit(1)


def layer_names(lyp):
    names = {}
    try:
        text = open(lyp).read()
    except OSError as error:
        fail(f"cannot read {lyp}: {error}")
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>", text):
        words = name.split()
        names[source] = f"{words[3]} {words[4]}" if len(words) >= 5 else name
    if not names:
        fail(f"{lyp} names no layer")
    return names


def read(path):
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--allowed", required=True, help="layer names with commas, such as M2,V2")
    parser.add_argument("--only", default=r"^[MV][1-9] ", help="pattern of the layer names compared")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    allowed = set(args.allowed.split(","))
    base, base_top = read(args.base)
    changed, changed_top = read(args.changed)

    sources = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            sources.add((info.layer, info.datatype))

    touched = []
    outside = []
    compared = 0
    for layer, datatype in sorted(sources):
        if not re.search(args.only, names.get(f"{layer}/{datatype}", "")):
            continue
        compared += 1
        regions = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(layer, datatype)
            region = klayout.db.Region(top.begin_shapes_rec(index)) if index is not None else klayout.db.Region()
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        source = f"{layer}/{datatype}"
        name = names.get(source, source)
        area = difference.area() * changed.dbu * changed.dbu
        touched.append(name)
        print(f"mask_changes: {name:16} {source:7} {difference.count():6} shapes differ, {area:9.4f} um2")
        if name.split()[0] not in allowed:
            outside.append(name)

    if not compared:
        fail(f"no layer matches {args.only}")
    print(f"mask_changes: {compared} layers compared, changed: {', '.join(touched) if touched else 'none'}")
    if outside:
        fail(f"changed outside {args.allowed}: {', '.join(outside)}")
    print("mask_changes: PASS")


if __name__ == "__main__":
    main()
