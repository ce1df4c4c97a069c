#!/usr/bin/env python3
"""Writes a copy of a voltage map with one row's voltage cut off, for the IR map reading to refuse."""
import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("voltages")
parser.add_argument("output")
parser.add_argument("--row", type=int, default=1000, help="data row to damage, counted from 1")
arguments = parser.parse_args()

lines = open(arguments.voltages).read().splitlines()
if len(lines) <= arguments.row:
    sys.exit(f"garble_voltage_map: {arguments.voltages} has fewer than {arguments.row} data rows")
lines[arguments.row] = lines[arguments.row].rsplit(",", 1)[0] + ",1.1x"
open(arguments.output, "w").write("\n".join(lines) + "\n")
print(f"garble_voltage_map: row {arguments.row} of {arguments.voltages} damaged, written to {arguments.output}")
