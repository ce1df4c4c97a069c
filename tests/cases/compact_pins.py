#!/usr/bin/env python3
"""Copy rev A's DEF with the die and signal pins as the compact derivative places them: 58 rows lower, the north
pins moved down with the north edge and the west and east pins to the middle of the smaller channel. Only the die
area and the signal pins are rewritten, so the copy serves the pin comparison alone."""
import argparse
import re
import sys

ROWS_REMOVED = 58
ROW_HEIGHT_UM = 3.78
SITE_WIDTH_UM = 0.48

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--rows-removed", type=int, default=ROWS_REMOVED)
parser.add_argument("--sites-removed", type=int, default=0,
                    help="also narrow the die by this many sites, the east pins following the east edge")
arguments = parser.parse_args()
text = open(arguments.source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit("compact_pins: no rectangular DIEAREA")
lx, ly, ux, uy = (int(value) for value in die.groups())
drop = round(arguments.rows_removed * ROW_HEIGHT_UM * units)
narrow = round(arguments.sites_removed * SITE_WIDTH_UM * units)
text = text[:die.start()] + "DIEAREA ( %d %d ) ( %d %d ) ;" % (lx, ly, ux - narrow, uy - drop) + text[die.end():]

# The channel's middle moves down by half the drop, 109.62 um or 261 Metal3 tracks of 0.42 um at 58 rows, so the
# west and east pins keep their pitch and stay on track.
side_drop = drop // 2
if drop % 2:
    sys.exit("compact_pins: the drop of %d database units cannot be halved" % drop)

section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    sys.exit("compact_pins: no PINS section")
moved = {"north": 0, "west": 0, "east": 0}


def move(match):
    entry = match.group(0)
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        return entry
    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) N)", entry)
    if not shape or not place:
        sys.exit("compact_pins: pin %s has no shape or is not placed north-facing" % entry.split()[1])
    x, y = int(place.group(2)), int(place.group(3))
    low_x, low_y, high_x, high_y = (int(value) for value in shape.groups())
    if y + high_y == uy:
        edge, y = "north", y - drop
    elif x + low_x == lx:
        edge, y = "west", y - side_drop
    elif x + high_x == ux:
        edge, x, y = "east", x - narrow, y - side_drop
    else:
        return entry
    moved[edge] += 1
    return entry[:place.start()] + "%s%d %d%s" % (place.group(1), x, y, place.group(4)) + entry[place.end():]


body = re.sub(r"^\s*- \S+ .*?;\n", move, section.group(1), flags=re.M | re.S)
text = text[:section.start(1)] + body + text[section.end(1):]
open(arguments.target, "w").write(text)
print("compact_pins: die %.2f x %.2f um; %d north pins %.2f um south, %d west and %d east pins %.2f um south%s"
      % ((ux - narrow - lx) / units, (uy - drop - ly) / units, moved["north"], drop / units, moved["west"],
         moved["east"], side_drop / units, ", east edge %.2f um west" % (narrow / units) if narrow else ""))
