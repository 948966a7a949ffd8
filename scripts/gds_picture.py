#!/usr/bin/env python3
"""Draws a GDS as a PNG with KLayout's default layer colours: gds_picture.py GDS PNG [WIDTH [HIDE]].

HIDE lists GDS layer numbers to leave out, separated by commas (the top's supply straps on
M8 and M9 would cover everything below them).
"""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: gds_picture.py GDS PNG [WIDTH [HIDE]]")
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
hidden = {int(layer) for layer in sys.argv[4].split(",")} if len(sys.argv) > 4 else set()
view = lay.LayoutView()
view.load_layout(sys.argv[1])
# Pin labels on an edge are drawn as glyphs across it, into the partition's notch too.
view.set_config("text-visible", "false")
view.max_hier()
for node in view.each_layer():
    if node.source_layer in hidden:
        node.visible = False
cell = view.active_cellview().cell
box = cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(sys.argv[2], width, height)
print(f"{sys.argv[2]}: {cell.name}, {box.width():.2f} x {box.height():.2f} um, {width} x {height} pixels")
