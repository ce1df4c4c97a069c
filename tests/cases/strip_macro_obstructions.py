#!/usr/bin/env python3
"""Writes a copy of a macro LEF with the OBS of one macro removed, for the channel track count to refuse."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--macro", required=True)
args = parser.parse_args()
text = open(args.lef).read()

macro = re.search(r"^MACRO\s+" + re.escape(args.macro) + r"\s*$.*?^END\s+" + re.escape(args.macro) + r"\s*$",
                  text, re.M | re.S)
if not macro:
    sys.exit(f"strip_macro_obstructions: {args.lef} holds no MACRO {args.macro}")
body = macro.group(0)
obstruction = re.search(r"^\s*OBS\s*$.*?^\s*END\s*$\n?", body, re.M | re.S)
if not obstruction:
    sys.exit(f"strip_macro_obstructions: MACRO {args.macro} has no OBS to remove")
rectangles = len(re.findall(r"^\s*RECT\b", obstruction.group(0), re.M))
stripped = body[:obstruction.start()] + body[obstruction.end():]
open(args.output, "w").write(text[:macro.start()] + stripped + text[macro.end():])
print(f"strip_macro_obstructions: {args.macro}: OBS with {rectangles} rectangles removed, written to {args.output}")
