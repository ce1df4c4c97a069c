#!/usr/bin/env python3
"""Writes a copy of a GDS with one Activ fill square of its top cell moved by 0.2 um, for the base-layer
comparison to find."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", required=True)
args = parser.parse_args()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
index = layout.find_layer(1, 22)
if top is None or index is None or top.shapes(index).is_empty():
    sys.exit(f"move_base_fill: {args.gds} has no Activ fill in {args.top}")
shape = next(iter(top.shapes(index).each()))
print(f"move_base_fill: Activ fill at {shape.bbox()} moved by 0.2 um in x")
shape.transform(db.Trans(int(round(0.2 / layout.dbu)), 0))
layout.write(args.output)
