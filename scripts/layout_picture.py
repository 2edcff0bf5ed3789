#!/usr/bin/env python3
"""Renders a GDS to a PNG for the README (python with the klayout module)."""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py GDS PNG")
    gds, png = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.zoom_fit()
    # Only the routing layers M2 to M7: wells and implants cover the whole
    # core, and the supply straps on M8 and M9 would hide the routes.
    for layer in view.each_layer():
        layer.visible = layer.source_layer in (20, 30, 40, 50, 60, 70) and layer.source_datatype == 0
    view.save_image(png, 900, 580)


if __name__ == "__main__":
    main()
