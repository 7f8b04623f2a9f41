#!/usr/bin/env python3
# Engine layout picture

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers and the cell outlines, as GDS layer and datatype
SHOWN = {(68, 20), (69, 20), (70, 20), (71, 20), (235, 4)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=640)
    parser.add_argument("--limit-kb", type=int, default=200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # Show only the routing and the cell outlines
    shown = 0
    for layer in view.each_layer():
        visible = (layer.source_layer, layer.source_datatype) in SHOWN
        layer.visible = visible
        shown += visible
    if not shown:
        sys.exit(f"picture: none of the routing layers is in {args.layers}")
    view.zoom_fit()

    # Shrink the picture until it fits the size limit
    size = args.size
    while True:
        view.save_image(args.out, size, size)
        kilobytes = os.path.getsize(args.out) / 1024
        print(f"picture: {args.out}, {size} x {size} pixels, {kilobytes:.0f} kB")
        if kilobytes <= args.limit_kb:
            break
        size = int(size * 0.8)
        if size < 200:
            sys.exit(f"picture: no size above 200 pixels fits in {args.limit_kb} kB")


if __name__ == "__main__":
    main()
