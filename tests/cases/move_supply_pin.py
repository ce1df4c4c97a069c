#!/usr/bin/env python3
"""Copy a DEF with the VDD supply pin, and the first TopMetal1 stripe of VDD, moved 2.28 um east."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
text = open(arguments.source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shift = int(round(2.28 * units))

pin = re.compile(r"(- VDD \+ NET VDD .*?\+ PORT\s+\+ LAYER TopMetal1 \( )(-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+)( \).*?\+ (?:FIXED|PLACED) \( )(-?\d+) ",
                 re.S)
match = pin.search(text)
if not match:
    sys.exit("move_supply_pin: no VDD pin shape on TopMetal1")
x = int(match.group(7))
text = text[:match.start(7)] + str(x + shift) + text[match.end(7):]

special = text.find("\nSPECIALNETS")
net = re.compile(r"\n\s*- VDD ").search(text, special)
stripe = re.compile(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)").search(text, net.start())
if not stripe:
    sys.exit("move_supply_pin: no VDD stripe on TopMetal1")
end_x = stripe.group(4) if stripe.group(4) == "*" else str(int(stripe.group(4)) + shift)
moved = "TopMetal1 %s + SHAPE STRIPE ( %d %s ) ( %s %s )" % (
    stripe.group(1), int(stripe.group(2)) + shift, stripe.group(3), end_x, stripe.group(5))
text = text[:stripe.start()] + moved + text[stripe.end():]
open(arguments.target, "w").write(text)
print("move_supply_pin: VDD pin at x %.2f um and the stripe at x %.2f um moved by %.2f um"
      % (x / units, int(stripe.group(2)) / units, shift / units))
