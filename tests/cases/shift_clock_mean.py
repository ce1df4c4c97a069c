#!/usr/bin/env python3
"""Copy a clock report with the mean arrival of clk at the registers, slow corner, made 0.2 ns later."""
import re
import sys

source, target = sys.argv[1:3]
pattern = re.compile(r"^(clk\s+registers\s+slow_late\s+\d+\s+[-\d.]+\s+)([-\d.]+)", re.M)
text, count = pattern.subn(lambda match: match.group(1) + "%.3f" % (float(match.group(2)) + 0.2), open(source).read())
if count != 1:
    sys.exit(f"shift_clock_mean: {count} slow mean lines of clk in {source}, not one")
open(target, "w").write(text)
