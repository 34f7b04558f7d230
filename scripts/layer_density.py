#!/usr/bin/env python3
"""Layer densities of the block's GDS over its outline, fill excluded.

usage: layer_density.py GDS TOPCELL
"""
import sys

import klayout.db as db

LAYERS = [
    ("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
    ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134),
]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    path, top_name = sys.argv[1:]
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        print(f"layer_density: no cell {top_name} in {path}")
        return 1
    box = top.dbbox()
    outline = box.width() * box.height()
    print(f"layer_density: {top_name}, outline {box.width():.2f} x {box.height():.2f} um")
    for name, number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"layer_density: {name:10s} (layer {number}/0) absent, 0.0%")
            continue
        region = db.Region(top.begin_shapes_rec(index))
        area = region.merged().area() * layout.dbu * layout.dbu
        print(f"layer_density: {name:10s} {100.0 * area / outline:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
