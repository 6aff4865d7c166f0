#!/usr/bin/env python3
"""Masks that differ between two GDS files of one top, layer by layer, merged and flattened.

A change in metal may redraw only the layers that it names. Every other layer, the base layers and li1
included, must give the same merged shapes in both files. Run with the kit's KLayout Python module.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--allow", action="append", default=[], help="LAYER/DATATYPE that may differ")
    parser.add_argument("--layers", action="append", default=[], help="LAYER/DATATYPE to compare, instead of all")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f"masks: top cells {tops[0].name} and {tops[1].name} differ")

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    if args.layers:
        keys = [tuple(int(part) for part in text.split("/")) for text in args.layers]
    allowed = {tuple(int(part) for part in text.split("/")) for text in args.allow}
    # Hierarchical regions: the cells are the same in both files, so only the top's own shapes are compared flat
    store = db.DeepShapeStore()
    lines = []
    failed = 0
    for layer, datatype in keys:
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        difference.merge()
        area = difference.area() / 1e6
        count = difference.count()
        if count == 0:
            state = "same"
        elif (layer, datatype) in allowed:
            state = "changed, allowed"
        else:
            state = "CHANGED"
            failed += 1
        lines.append(f"{layer}/{datatype}\t{state}\t{count} pieces\t{area:.3f} um2")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.split("\t")[1] == "same"))
    print(f"masks: {len(keys)} layers compared, {failed} changed outside the allowed ones")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
