#!/usr/bin/env python3
"""Copy a DEF with one signal pin moved, two pins' places swapped, or one pin put on another layer."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--move", nargs=3, metavar=("PORT", "DX_UM", "DY_UM"))
action.add_argument("--swap", nargs=2, metavar=("PORT", "PORT"))
action.add_argument("--layer", nargs=2, metavar=("PORT", "LAYER"))
arguments = parser.parse_args()
text = open(arguments.source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pins_start = text.find("\nPINS ")
pins_end = text.find("\nEND PINS", pins_start)
if pins_start < 0 or pins_end < 0:
    sys.exit("move_pin: no PINS section")


def pin_entry(port):
    pattern = re.compile(r"^\s*- " + re.escape(port) + r" \+ NET .*?;\n", re.M | re.S)
    match = pattern.search(text, pins_start, pins_end)
    if not match:
        sys.exit("move_pin: no pin %s" % port)
    return match


def placement(match):
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", match.group(0))
    if not place:
        sys.exit("move_pin: pin %s is not placed" % match.group(0).split()[1])
    return place


def replace(match, span, new):
    start, end = match.start() + span[0], match.start() + span[1]
    return text[:start] + new + text[end:]


if arguments.move:
    port, dx, dy = arguments.move[0], float(arguments.move[1]), float(arguments.move[2])
    entry = pin_entry(port)
    place = placement(entry)
    x, y = int(place.group(1)), int(place.group(2))
    new = "%d %d" % (x + round(dx * units), y + round(dy * units))
    text = replace(entry, (place.start(1), place.end(2)), new)
    print("move_pin: %s moved from (%.3f, %.3f) by (%+.3f, %+.3f) um" % (port, x / units, y / units, dx, dy))

if arguments.swap:
    first, second = (pin_entry(port) for port in arguments.swap)
    first_place, second_place = placement(first), placement(second)
    spans = sorted([(first, first_place, second_place.group(1, 2)), (second, second_place, first_place.group(1, 2))],
                   key=lambda item: item[0].start(), reverse=True)
    for entry, place, (x, y) in spans:
        text = replace(entry, (place.start(1), place.end(2)), "%s %s" % (x, y))
    print("move_pin: %s and %s swapped places, (%.3f, %.3f) and (%.3f, %.3f) um"
          % (arguments.swap[0], arguments.swap[1], int(first_place.group(1)) / units, int(first_place.group(2)) / units,
             int(second_place.group(1)) / units, int(second_place.group(2)) / units))

if arguments.layer:
    port, layer = arguments.layer
    entry = pin_entry(port)
    shape = re.search(r"\+ LAYER (\S+)", entry.group(0))
    if not shape:
        sys.exit("move_pin: pin %s has no layer" % port)
    if shape.group(1) == layer:
        sys.exit("move_pin: pin %s is already on %s" % (port, layer))
    text = replace(entry, shape.span(1), layer)
    print("move_pin: %s moved from %s to %s" % (port, shape.group(1), layer))

open(arguments.target, "w").write(text)
