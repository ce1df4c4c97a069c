#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one fault for the floorplan check to find: one macro turned, or one pin moved
to the wrong edge."""

import argparse
import re
import sys


def turn_macro(text, instance):
    pattern = re.compile(r"^(\s*-\s+" + re.escape(instance) + r"\s+RM_\S+\s+\+\s*FIXED\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)(\w+)",
                         re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no fixed macro {instance}")
    turned = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}.get(match.group(2))
    if turned is None:
        sys.exit(f"{instance} is placed {match.group(2)}, which this case does not turn")
    print(f"{instance}: {match.group(2)} turned to {turned}")
    return text[:match.start(2)] + turned + text[match.end(2):]


def move_pin(text, port):
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pattern = re.compile(r"^\s*-\s+" + re.escape(port) + r"\s+\+\s*NET.*?;", re.M | re.S)
    match = pattern.search(text)
    if not die or not match:
        sys.exit(f"no DIEAREA or no pin {port}")
    entry = match.group(0)
    shape = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    place = re.search(r"(\+\s*(?:PLACED|FIXED)\s*)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*N\b", entry)
    if not shape or not place:
        sys.exit(f"pin {port} has no shape or is not placed N")

    # onto the east edge at mid height, keeping the layer
    x = int(die.group(3)) - int(shape.group(3))
    y = (int(die.group(2)) + int(die.group(4))) // 2
    moved = entry[:place.start()] + f"{place.group(1)}( {x} {y} ) N" + entry[place.end():]
    print(f"{port}: moved from ({place.group(2)}, {place.group(3)}) to ({x}, {y}) on the east edge")
    return text[:match.start()] + moved + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--turn", metavar="MACRO", help="instance of a macro to mirror about its horizontal axis")
    parser.add_argument("--move", metavar="PORT", help="north, south or west port to move to the east edge")
    args = parser.parse_args()
    if not args.turn and not args.move:
        sys.exit("give --turn or --move")

    text = open(args.def_file).read()
    if args.turn:
        text = turn_macro(text, args.turn)
    if args.move:
        text = move_pin(text, args.move)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
