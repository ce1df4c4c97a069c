#!/usr/bin/env python3
"""Copy a global-route congestion report with the bbox line of one block cut short after its last x."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--block", type=int, default=1, help="block to damage, counted from 1")
arguments = parser.parse_args()

lines = open(arguments.source).read().splitlines(keepends=True)
boxes = [number for number, line in enumerate(lines) if line.lstrip().startswith("bbox")]
if not 1 <= arguments.block <= len(boxes):
    sys.exit(f"garble_congestion_report: the report has {len(boxes)} blocks, no block {arguments.block}")

number = boxes[arguments.block - 1]
line = lines[number]
last = re.search(r",\s*-?\d+(?:\.\d+)?\s*\)\s*on Layer.*$", line)
if not last:
    sys.exit(f"garble_congestion_report: line {number + 1} has no second corner")
lines[number] = line[:last.start()] + ", \n"
open(arguments.target, "w").write("".join(lines))
print(f"garble_congestion_report: line {number + 1} of block {arguments.block} cut to '{lines[number].strip()}'")
