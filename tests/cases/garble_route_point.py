#!/usr/bin/env python3
"""Copy a routed DEF with the first point of one regular wiring statement garbled."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--statement", type=int, default=1, help="wiring statement of NETS to damage, counted from 1")
parser.add_argument("--damage", choices=("digit", "parenthesis"), default="digit",
                    help="turn a digit of y into a letter, or drop the point's closing parenthesis")
arguments = parser.parse_args()

lines = open(arguments.source).read().splitlines(keepends=True)
starts = [number for number, line in enumerate(lines) if line.split()[:1] == ["NETS"]]
if not starts:
    sys.exit("garble_route_point: no NETS section")
seen = 0
for number in range(starts[0] + 1, len(lines)):
    line = lines[number]
    if line.startswith("END NETS"):
        sys.exit(f"garble_route_point: NETS has {seen} wiring statements, no statement {arguments.statement}")
    point = re.match(r"^(\s*(?:\+ ROUTED|NEW) \S+(?: TAPER)? \( -?\d+ )(-?\d+)( \))", line)
    if not point:
        continue
    seen += 1
    if seen == arguments.statement:
        break

if arguments.damage == "digit":
    y = point.group(2)
    garbled = point.group(1) + y[:-2] + "l" + y[-1:] + point.group(3)
else:
    garbled = point.group(1) + point.group(2)
lines[number] = garbled + line[point.end():]
open(arguments.target, "w").write("".join(lines))
print(f"garble_route_point: line {number + 1} now reads '{lines[number].strip()}'")
