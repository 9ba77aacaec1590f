#!/usr/bin/env python3
"""Patch picture"""

import argparse
import csv

import klayout.db as db
import klayout.lay as lay

# drawing layers of the routing that the patch may change
WIRE_LAYERS = {"li1": (67, 20), "met1": (68, 20), "met2": (69, 20), "met3": (70, 20)}
COLOURS = {"li1": 0x9966ff, "met1": 0x3399ff, "met2": 0xff3366, "met3": 0x33cc66}

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="release 1.2 GDS")
parser.add_argument("--eco", required=True, help="release 1.3 GDS")
parser.add_argument("--spares", required=True, help="table of the used spares")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

# read both streams
base = db.Layout()
base.read(args.base)
eco = db.Layout()
eco.read(args.eco)
picture = db.Layout()
picture.dbu = eco.dbu
top = picture.create_cell("patch")

# draw the wires that differ, layer by layer
frame = db.Box()
for name, (layer, datatype) in WIRE_LAYERS.items():
    left = db.Region(eco.top_cell().begin_shapes_rec(eco.layer(layer, datatype)))
    right = db.Region(base.top_cell().begin_shapes_rec(base.layer(layer, datatype)))
    difference = left ^ right
    top.shapes(picture.layer(layer, datatype)).insert(difference)
    frame += difference.bbox()
    print(f"picture: {name}: {difference.count()} polygons differ")

# outline the used spare cells
outline = picture.layer(235, 4)
with open(args.spares) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        x = int(round(float(row["x"]) / eco.dbu))
        y = int(round(float(row["y"]) / eco.dbu))
        box = db.Box(x, y, x + int(5.0 / eco.dbu), y + int(2.72 / eco.dbu))
        top.shapes(outline).insert(box)
        frame += box

# render the frame with a margin
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.max_hier()
for name, (layer, datatype) in list(WIRE_LAYERS.items()) + [("spare", (235, 4))]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    colour = COLOURS.get(name, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 2 if name == "spare" else 1
    view.insert_layer(view.end_layers(), properties)
view.remove_unused_layers()
margin = int(20.0 / eco.dbu)
frame = frame.enlarged(margin, margin)
view.zoom_box(frame.to_dtype(eco.dbu))
height = int(args.width * frame.height() / frame.width())
view.save_image(args.output, args.width, height)
print(f"picture: {args.output}, {frame.width() * eco.dbu:.0f} x {frame.height() * eco.dbu:.0f} um")
