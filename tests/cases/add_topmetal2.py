#!/usr/bin/env python3
"""Writes a copy of a GDS with one TopMetal2 fill square in its top cell, for the layer check to reject."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", required=True)
args = parser.parse_args()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
box = top.bbox()
size = int(round(10.0 / layout.dbu))
middle = box.center()
top.shapes(layout.layer(134, 22)).insert(db.Box(middle.x, middle.y, middle.x + size, middle.y + size))
layout.write(args.output)
