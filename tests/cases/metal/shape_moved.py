#!/usr/bin/env python3
"""Metal case: the first wire shape of one layer in the top cell moved north by 0.1 um."""

import sys

import klayout.db as db

layout_path, layer, out = sys.argv[1:4]
number, datatype = (int(value) for value in layer.split("/"))

layout = db.Layout()
layout.read(layout_path)
top = layout.top_cell()
index = layout.find_layer(number, datatype)
if index is None:
    raise SystemExit(f"{layout_path} has no layer {layer}")
shape = next((shape for shape in top.shapes(index).each() if not shape.is_text()), None)
if shape is None:
    raise SystemExit(f"{layout_path} draws nothing on {layer} in {top.name}")

before = str(shape)
shape.transform(db.Trans(0, round(0.1 / layout.dbu)))
layout.write(out)
print(f"{layer}: {before} to {shape}")
